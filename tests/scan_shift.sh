#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=$(realpath "${1:?usage: tests/scan_shift.sh NETLIST CHAINS}")
chains=$(realpath "${2:?usage: tests/scan_shift.sh NETLIST CHAINS}")
work=build/scan_shift
mkdir -p $work
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM

# kit cells from their Liberty
# Yosys leaves the clock gate out, so its model is written here: a latch open
# while CLK is low, as the Liberty describes.
cells=$(grep -oE '^\s*[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL)\b' "$netlist" | sort -u | tr -d ' ')
{
  for flavor in R L SL; do
    for group in AO_${flavor}VT_SS_nldm_211120 OA_${flavor}VT_SS_nldm_211120 \
        SIMPLE_${flavor}VT_SS_nldm_211120 INVBUF_${flavor}VT_SS_nldm_220122; do
      echo "read_liberty -ignore_miss_func $libraries/asap7sc7p5t_$group.lib.gz"
    done
    echo "read_liberty -ignore_miss_func $libraries/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib"
  done
  echo "select -none"
  for cell in $cells; do
    case $cell in
      ICG*) ;;
      *) echo "select -add $cell" ;;
    esac
  done
  echo "select -set used %"
  echo "select -clear"
  echo "delete @used %n"
  echo "write_verilog -noattr $work/cells.v"
} > $work/cells.ys
yosys -q -l $work/cells.log -s $work/cells.ys

: > $work/gates.v
for cell in $cells; do
  case $cell in
    ICG*)
      cat >> $work/gates.v <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
      ;;
  esac
done

# chains
# Each chain is flushed with its own random pattern, 64 bits longer than the
# chain. After a chain's length in SCAN_CLK cycles, scan_out repeats scan_in,
# inverted when the chain holds an odd number of flops (each flop drives the
# next from QN).
python3 - "$chains" "$work/chains.svh" <<'EOF'
import sys
rows = [line.rstrip("\n").split("\t") for line in open(sys.argv[1])][1:]
with open(sys.argv[2], "w") as out:
    out.write(f"localparam int CHAINS = {len(rows)};\n")
    out.write(f"localparam int LONGEST = {max(int(row[2]) for row in rows)};\n")
    for name, column in (("chain_length", 2), ("chain_inverted", 3)):
        out.write(f"function automatic int {name}(input int chain);\n  case (chain)\n")
        for index, row in enumerate(rows):
            out.write(f"    {index}: return {row[column]};\n")
        out.write("    default: return 0;\n  endcase\nendfunction\n")
EOF

cat > $work/scan_shift_tb.sv <<'EOF'
`timescale 1ps/1ps
module scan_shift_tb;

  `include "chains.svh"
  localparam int EXTRA = 64;

  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  int          cycle = 0;
  int          failures = 0;
  int          compared [CHAINS];
  bit          pattern [CHAINS][LONGEST + EXTRA];

  u3a dut (
    .clk_tp             (1'b0),
    .scan_clk           (scan_clk),
    .div_sync           (1'b0),
    .rst_tp_n           (1'b1),
    .rst_pb_n           (1'b1),
    .rst_ll_n           (1'b1),
    .scan_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .tp_rx_data         (64'd0),
    .tp_rx_valid        (1'b0),
    .tp_rx_start        (1'b0),
    .tp_rx_end          (1'b0),
    .tp_rx_credit_valid (),
    .tp_rx_credit_class (),
    .tp_rx_credit_reset (),
    .tp_tx_data         (),
    .tp_tx_valid        (),
    .tp_tx_start        (),
    .tp_tx_end          (),
    .tp_tx_abort        (),
    .tp_tx_credit_valid (1'b0),
    .tp_tx_credit_class (2'd0),
    .tp_tx_credit_reset (),
    .hub_dn_data        (),
    .hub_dn_valid       (),
    .hub_dn_ready       (1'b0),
    .hub_dn_kind        (),
    .hub_dn_bytes       (),
    .hub_dn_lcmd_valid  (),
    .hub_dn_lcmd_type   (),
    .hub_dn_lcmd_arg    (),
    .hub_up_data        (128'd0),
    .hub_up_valid       (1'b0),
    .hub_up_ready       (),
    .hub_up_kind        (2'd0),
    .hub_up_bytes       (5'd0),
    .hub_up_lcmd_valid  (1'b0),
    .hub_up_lcmd_type   (4'd0),
    .hub_up_lcmd_arg    (3'd0),
    .sb_power_down      (),
    .sb_lfps_send       (),
    .sb_rx_detect       (),
    .sb_rx_termination  (),
    .sb_link_state      (),
    .sb_lfps_detect     (1'b0),
    .sb_phy_status      (1'b0),
    .sb_rx_status       (3'd0),
    .sb_vbus            (1'b0)
  );

  always #5000 scan_clk = ~scan_clk;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      for (int bit_index = 0; bit_index < LONGEST + EXTRA; bit_index++)
        pattern[chain][bit_index] = $urandom_range(1);
    end
  end

  // inputs change and outputs are sampled in the low phase of SCAN_CLK
  always @(negedge scan_clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= chain_length(chain) && cycle < chain_length(chain) + EXTRA) begin
        if (scan_out[chain] !== (pattern[chain][cycle - chain_length(chain)] ^ chain_inverted(chain))) begin
          if (failures < 20)
            $display("scan_shift: chain %0d cycle %0d shows %b", chain, cycle, scan_out[chain]);
          failures++;
        end
        compared[chain]++;
      end
      scan_in[chain] <= cycle < LONGEST + EXTRA ? pattern[chain][cycle] : 1'b0;
    end
    if (cycle == LONGEST + EXTRA) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (compared[chain] != EXTRA)
          failures++;
      if (failures == 0)
        $display("SCAN SHIFT PASS: %0d chains, %0d bits compared on each, %0d cycles", CHAINS, EXTRA, LONGEST + EXTRA);
      else
        $display("SCAN SHIFT FAIL: %0d mismatches", failures);
      $finish;
    end
    cycle++;
  end

endmodule
EOF

iverilog -g2012 -o $work/scan_shift.vvp -s scan_shift_tb -I $work \
  $work/scan_shift_tb.sv "$netlist" $work/cells.v $work/gates.v tb/models/fakeregfile_*.sv
vvp -n $work/scan_shift.vvp | tee $work/scan_shift.log
grep -q '^SCAN SHIFT PASS' $work/scan_shift.log

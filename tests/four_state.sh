#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
rtl_dir=$(realpath "${1:-rtl}")
work=build/four_state
mkdir -p $work
platform=$FLOW_HOME/platforms/asap7

# design sources, taken from rtl_dir
sources=$(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(name.replace("rtl/", sys.argv[1] + "/", 1))
' "$rtl_dir")

parameters=()
if [ -n "${BUFFER_LANES:-}" ]; then
  parameters=(-G BUFFER_LANES=$BUFFER_LANES)
fi

# Icarus cannot evaluate the decapsulator's constant CRC functions, so slang
# elaborates the RTL and Yosys writes it out as plain Verilog with no
# optimization. Registers without reset stay X.
cat > $work/elaborate.ys <<EOF
read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty -lib $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty -lib $platform/lib/NLDM/fakeregfile_32x46.lib
read_slang --top u3a ${parameters[@]} $(echo $sources)
hierarchy -top u3a
proc
bwmuxmap
write_verilog -noattr $work/u3a_elaborated.v
EOF
yosys -q -l $work/elaborate.log -s $work/elaborate.ys

cat > $work/four_state_tb.sv <<'EOF'
`timescale 1ps/1ps
module four_state_tb;

  logic         clk_tp = 1'b0;
  logic         scan_clk = 1'b0;
  logic         div_sync = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   phase = 2'd0;
  logic         checking = 1'b0;
  int           failures = 0;

  wire  [15:0]  scan_out;
  wire          tp_rx_credit_valid;
  wire  [1:0]   tp_rx_credit_class;
  wire          tp_rx_credit_reset;
  wire  [63:0]  tp_tx_data;
  wire          tp_tx_valid;
  wire          tp_tx_start;
  wire          tp_tx_end;
  wire          tp_tx_abort;
  wire          tp_tx_credit_reset;
  wire  [127:0] hub_dn_data;
  wire          hub_dn_valid;
  wire  [1:0]   hub_dn_kind;
  wire  [4:0]   hub_dn_bytes;
  wire          hub_dn_lcmd_valid;
  wire  [3:0]   hub_dn_lcmd_type;
  wire  [2:0]   hub_dn_lcmd_arg;
  wire          hub_up_ready;
  wire  [1:0]   sb_power_down;
  wire          sb_lfps_send;
  wire          sb_rx_detect;
  wire          sb_rx_termination;
  wire  [3:0]   sb_link_state;

  always #444 clk_tp = ~clk_tp;
  always #5000 scan_clk = ~scan_clk;

  // Qualified fields are driven X, so that only their valids may reach a
  // control output.
  u3a dut (
    .clk_tp             (clk_tp),
    .scan_clk           (scan_clk),
    .div_sync           (div_sync),
    .rst_tp_n           (rst_n),
    .rst_pb_n           (rst_n),
    .rst_ll_n           (rst_n),
    .scan_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (16'd0),
    .scan_out           (scan_out),
    .tp_rx_data         ({64{1'bx}}),
    .tp_rx_valid        (1'b0),
    .tp_rx_start        (1'bx),
    .tp_rx_end          (1'bx),
    .tp_rx_credit_valid (tp_rx_credit_valid),
    .tp_rx_credit_class (tp_rx_credit_class),
    .tp_rx_credit_reset (tp_rx_credit_reset),
    .tp_tx_data         (tp_tx_data),
    .tp_tx_valid        (tp_tx_valid),
    .tp_tx_start        (tp_tx_start),
    .tp_tx_end          (tp_tx_end),
    .tp_tx_abort        (tp_tx_abort),
    .tp_tx_credit_valid (1'b0),
    .tp_tx_credit_class (2'bxx),
    .tp_tx_credit_reset (tp_tx_credit_reset),
    .hub_dn_data        (hub_dn_data),
    .hub_dn_valid       (hub_dn_valid),
    .hub_dn_ready       (1'b1),
    .hub_dn_kind        (hub_dn_kind),
    .hub_dn_bytes       (hub_dn_bytes),
    .hub_dn_lcmd_valid  (hub_dn_lcmd_valid),
    .hub_dn_lcmd_type   (hub_dn_lcmd_type),
    .hub_dn_lcmd_arg    (hub_dn_lcmd_arg),
    .hub_up_data        ({128{1'bx}}),
    .hub_up_valid       (1'b0),
    .hub_up_ready       (hub_up_ready),
    .hub_up_kind        (2'bxx),
    .hub_up_bytes       (5'bxxxxx),
    .hub_up_lcmd_valid  (1'b0),
    .hub_up_lcmd_type   (4'bxxxx),
    .hub_up_lcmd_arg    (3'bxxx),
    .sb_power_down      (sb_power_down),
    .sb_lfps_send       (sb_lfps_send),
    .sb_rx_detect       (sb_rx_detect),
    .sb_rx_termination  (sb_rx_termination),
    .sb_link_state      (sb_link_state),
    .sb_lfps_detect     (1'b0),
    .sb_phy_status      (1'b0),
    .sb_rx_status       (3'bxxx),
    .sb_vbus            (1'b1)
  );

  // hub divider, div_sync in the cycle before its CLK_LL edge
  always @(negedge clk_tp) begin
    phase <= phase + 2'd1;
    div_sync <= (phase == 2'd2);
  end

  task automatic check(input string name, input logic [15:0] value);
    if (^value === 1'bx) begin
      if (failures < 20) begin
        $display("four_state: %s is %b at %0t ps", name, value, $time);
      end
      failures++;
    end
  endtask

  // every output but the data buses, in the middle of each CLK_TP cycle
  always @(negedge clk_tp) begin
    if (checking) begin
      check("scan_out", scan_out);
      check("tp_rx_credit_valid", tp_rx_credit_valid);
      check("tp_rx_credit_class", tp_rx_credit_class);
      check("tp_rx_credit_reset", tp_rx_credit_reset);
      check("tp_tx_valid", tp_tx_valid);
      check("tp_tx_start", tp_tx_start);
      check("tp_tx_end", tp_tx_end);
      check("tp_tx_abort", tp_tx_abort);
      check("tp_tx_credit_reset", tp_tx_credit_reset);
      check("hub_dn_valid", hub_dn_valid);
      check("hub_dn_kind", hub_dn_kind);
      check("hub_dn_bytes", hub_dn_bytes);
      check("hub_dn_lcmd_valid", hub_dn_lcmd_valid);
      check("hub_dn_lcmd_type", hub_dn_lcmd_type);
      check("hub_dn_lcmd_arg", hub_dn_lcmd_arg);
      check("hub_up_ready", hub_up_ready);
      check("sb_power_down", sb_power_down);
      check("sb_lfps_send", sb_lfps_send);
      check("sb_rx_detect", sb_rx_detect);
      check("sb_rx_termination", sb_rx_termination);
      check("sb_link_state", sb_link_state);
    end
  end

  // Resets are held for 32 CLK_TP cycles, which covers the synchronizers and
  // eight CLK_LL edges, and checking starts when the pins release.
  initial begin
    repeat (32) @(posedge clk_tp);
    @(negedge clk_tp);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (1024) @(posedge clk_tp);
    if (failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL: %0d unknown control outputs", failures);
    end
    $finish;
  end

endmodule
EOF

iverilog -g2012 -o $work/four_state.vvp -s four_state_tb \
  $work/four_state_tb.sv $work/u3a_elaborated.v tb/models/*.sv
vvp -n $work/four_state.vvp | tee $work/four_state.log
grep -q '^FOUR-STATE PASS' $work/four_state.log

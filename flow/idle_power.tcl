source [file dirname [info script]]/timing.tcl

# Power is taken at the typical corner, as sign-off takes it.
if {$corners ne "tt"} {
  error "idle_power: run with CORNERS=tt, not $corners"
}
set database $::env(DATABASE)
set work $build/idle_power
file mkdir $work

# kit cells from their Liberty
# Yosys leaves the clock gate out, so its model is written here: a latch open
# while CLK is low.
set netlist [open $build/$database.v]
set cells [lsort -unique [regexp -all -inline -line {^\s*\w+_ASAP7_75t_(?:R|L|SL)\M} [read $netlist]]]
close $netlist
set cells [lsort -unique [lmap cell $cells {string trim $cell}]]
set script [open $work/cells.ys w]
foreach flavor {R L SL} {
  foreach group [list AO_${flavor}VT_SS_nldm_211120 OA_${flavor}VT_SS_nldm_211120 \
      SIMPLE_${flavor}VT_SS_nldm_211120 INVBUF_${flavor}VT_SS_nldm_220122] {
    puts $script "read_liberty -ignore_miss_func $libraries/asap7sc7p5t_$group.lib.gz"
  }
  puts $script "read_liberty -ignore_miss_func $libraries/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib"
}
puts $script "select -none"
foreach cell $cells {
  if {![string match ICG* $cell]} {
    puts $script "select -add $cell"
  }
}
puts $script "select -set used %\nselect -clear\ndelete @used %n"
puts $script "write_verilog -noattr $work/cells.v"
close $script
exec yosys -q -l $work/cells.log -s $work/cells.ys

set gates [open $work/gates.v w]
foreach cell $cells {
  if {[string match ICG* $cell]} {
    puts $gates "module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule"
  }
}
close $gates

# activity of each run's window
# The bench marks its measurement window in window_start_ns and
# window_end_ns. A wrapper starts the netlist's value dump at the first and
# ends the run at the second, so that the dump spans the window alone.
set wrapper [open $work/power_window.sv w]
puts $wrapper {module power_window;
  u3a_tb bench ();
  string file_name;
  initial begin
    void'($value$plusargs("activity=%s", file_name));
    wait (bench.window_start_ns > 0);
    $dumpfile(file_name);
    $dumpvars(0, bench.dut);
    wait (bench.window_end_ns > 0);
    $finish;
  end
endmodule}
close $wrapper

set design [exec python3 -c {
import json
design = json.load(open("design.json"))
files = [name for name in design["bench"]["files"] if not name.endswith("kit_cells.sv")]
print(design["clocks"][0]["period_ns"])
print(" ".join(files))
}]
set period [lindex [split $design \n] 0]
set bench_files [lindex [split $design \n] 1]
exec verilator --binary --timing --trace -j 6 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  --top-module power_window -Mdir $work/obj -o power_window \
  $work/power_window.sv $build/$database.v $work/cells.v $work/gates.v {*}$bench_files >& $work/build.log
foreach run {workload idle} {
  exec $work/obj/power_window +test=$run +period_ns=$period +activity=$work/$run.vcd >& $work/$run.log
}

# cell power of both windows
set ::clock_tree_built 1
load_design $build/$database.odb
read_spef $build/$database.tt.spef

proc total_power {activity} {
  read_vcd -scope power_window/bench/dut $activity
  return [lindex [sta::design_power [sta::cmd_scene]] 3]
}
set workload [total_power $work/workload.vcd]
set idle [total_power $work/idle.vcd]
if {$workload <= 0} {
  error "idle_power: the workload window shows no power"
}

# the specification's limit
set limit 15.0
set share [expr {100.0 * $idle / $workload}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
set line [format "IDLE POWER %s: %.3f mW in emulated U2 against %.3f mW in the workload, %.1f%% of %.0f%%" \
  $verdict [expr {$idle * 1e3}] [expr {$workload * 1e3}] $share $limit]
set report [open $build/idle_power.rpt w]
puts $report $line
close $report
puts $line
if {$verdict eq "FAIL"} {
  exit 1
}

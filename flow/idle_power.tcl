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

# Synthesis names most cells with a leading underscore, which Verilator leaves
# out of the dump unless told, and the power tool would then guess the
# activity at their pins from their inputs. Tracing is kept to the netlist,
# because the bench traced with its underscore names stops Verilator with an
# internal error.
set config [open $work/trace.vlt w]
puts $config "`verilator_config"
puts $config {tracing_off -scope "power_window*"}
puts $config {tracing_on -scope "power_window.bench.dut*"}
close $config
exec verilator --binary --timing --trace --trace-underscore -j 6 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  --top-module power_window -Mdir $work/obj -o power_window $work/trace.vlt \
  $work/power_window.sv $build/$database.v $work/cells.v $work/gates.v {*}$bench_files >& $work/build.log
foreach run {workload idle} {
  exec $work/obj/power_window +test=$run +period_ns=$period +activity=$work/$run.vcd >& $work/$run.log
}

# cell power of both windows
set ::clock_tree_built 1
load_design $build/$database.odb
read_spef $build/$database.tt.spef

# power groups
# A cell that drives a clock net belongs to that clock's network. Any other
# cell goes with the clock that launches the paths at its outputs, to the
# crossing logic when more than one clock does, or to the unclocked cells
# (ties, scan enables, reset wires) when none does. Fillers and taps have no
# power model.
set groups [dict create]
set modelled 0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[string match FILLER* $cell] || [string match TAPCELL* $cell]} continue
  incr modelled
  set clocks {}
  set launches {}
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    lappend clocks {*}[lmap clock [get_property $pin clocks] {get_name $clock}]
    lappend launches {*}[lmap clock [get_property $pin clock_domains] {get_name $clock}]
  }
  set clocks [lsort -unique $clocks]
  set launches [lsort -unique $launches]
  if {[string match fakeregfile_* $cell]} {
    set group macros
  } elseif {[llength $clocks]} {
    set group "[join $clocks /] clock network"
  } elseif {[llength $launches] == 1} {
    set group "$launches logic"
  } elseif {[llength $launches]} {
    set group "crossing logic"
  } else {
    set group unclocked
  }
  dict lappend groups $group $inst
}
if {![dict exists $groups macros]} {
  error "idle_power: no register file found in $database"
}

# Leakage is kept apart from the groups, so that the rows show what idle
# gating can save. A pin that the dump misses would get an activity guessed
# from its cell's inputs, so nearly every pin must be in it.
proc window_power {activity} {
  global groups
  read_vcd -scope power_window/bench/dut $activity
  tee -quiet -variable annotation {report_activity_annotation}
  set annotated 0
  set pins 0
  foreach {line source count} [regexp -all -inline -line {^(\w+)\s+(\d+)\s*$} $annotation] {
    incr pins $count
    if {$source eq "vcd"} {
      incr annotated $count
    }
  }
  if {$annotated < 0.99 * $pins || $pins == 0} {
    error "idle_power: [file tail $activity] gives the activity of $annotated of $pins pins"
  }
  set scene [sta::cmd_scene]
  set power [dict create "cell leakage" 0.0 "macro leakage" 0.0]
  dict for {group insts} $groups {
    set dynamic 0.0
    set leakage 0.0
    foreach inst $insts {
      lassign [sta::instance_power $inst $scene] internal switching leak
      set dynamic [expr {$dynamic + $internal + $switching}]
      set leakage [expr {$leakage + $leak}]
    }
    dict set power $group $dynamic
    set kind [expr {$group eq "macros" ? "macro leakage" : "cell leakage"}]
    dict set power $kind [expr {[dict get $power $kind] + $leakage}]
  }
  set total [lindex [sta::design_power $scene] 3]
  set sum [tcl::mathop::+ {*}[dict values $power]]
  if {abs($sum - $total) > 0.001 * $total} {
    error [format "idle_power: the groups of %s add up to %.3f mW, not the design's %.3f mW" \
      [file tail $activity] [expr {$sum * 1e3}] [expr {$total * 1e3}]]
  }
  dict set power total $total
  return $power
}
set workload_groups [window_power $work/workload.vcd]
set idle_groups [window_power $work/idle.vcd]

# The specification bounds the power of the cells, so the register files'
# dynamic power and leakage are left out of both windows. Their model is
# typical-only and puts most of the workload's power into them.
proc cell_power {power} {
  expr {[dict get $power total] - [dict get $power macros] - [dict get $power "macro leakage"]}
}
set workload [cell_power $workload_groups]
set idle [cell_power $idle_groups]
if {$workload <= 0} {
  error "idle_power: the workload window shows no cell power"
}

# breakdown
set cell_count [expr {$modelled - [llength [dict get $groups macros]]}]
set rows [list [format "%-24s %7s %12s %12s" group cells "workload mW" "idle mW"]]
foreach group [concat [lsort [dict keys $groups]] {"cell leakage" "macro leakage" total}] {
  switch -- $group {
    "cell leakage" {set cells $cell_count}
    "macro leakage" {set cells [llength [dict get $groups macros]]}
    total {set cells $modelled}
    default {set cells [llength [dict get $groups $group]]}
  }
  lappend rows [format "%-24s %7d %12.3f %12.3f" $group $cells \
    [expr {[dict get $workload_groups $group] * 1e3}] [expr {[dict get $idle_groups $group] * 1e3}]]
}
lappend rows [format "%-24s %7d %12.3f %12.3f" "cells" $cell_count [expr {$workload * 1e3}] [expr {$idle * 1e3}]]

# the specification's limit
set limit 15.0
set share [expr {100.0 * $idle / $workload}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
set line [format "IDLE POWER %s: cells take %.3f mW in emulated U2 against %.3f mW in the workload, %.1f%% of %.0f%%" \
  $verdict [expr {$idle * 1e3}] [expr {$workload * 1e3}] $share $limit]
lappend rows $line
set report [open $build/idle_power.rpt w]
puts $report [join $rows \n]
close $report
puts [join $rows \n]
if {$verdict eq "FAIL"} {
  exit 1
}

source [file dirname [info script]]/port_timing.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "check_model: run with CORNERS set to one corner, not $corner"
}
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set views $build/views
set_thread_count 2

# flat block's figures
set flat [dict create]
set outside_arrival [dict create]
set input [open $build/check_model.$mode.$corner.flat r]
while {[gets $input line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    outside {
      lassign $fields -> clock launch_early launch_late capture_setup capture_hold
      dict set outside_arrival $clock [dict create launch_early $launch_early launch_late $launch_late \
        capture_setup $capture_setup capture_hold $capture_hold]
    }
    port {
      lassign $fields -> port direction setup hold setup_alone hold_alone
      dict set flat $port [dict create direction $direction setup $setup hold $hold \
        setup_alone $setup_alone hold_alone $hold_alone]
    }
  }
}
close $input
if {![dict size $outside_arrival] || ![dict size $flat]} {
  error "check_model: $build/check_model.$mode.$corner.flat holds no port slacks or outside clock arrivals"
}

# model as a black box
# A top with the block alone and every port joined straight through stands
# for the level above.
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/u3a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_[string toupper $corner]_nldm_220122.lib.gz
set model [dict get {func u3a shift u3a.shift} $mode].$corner
read_liberty -max $views/$model.lib
read_liberty -min $views/$model.min.lib

set declarations {}
set connections {}
set netlist [open $views/u3a.v r]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range port]} {
    lappend declarations "  $direction $range$port;"
    lappend connections "    .$port\($port\)"
  }
}
close $netlist
set top [open $build/check_model.v w]
puts $top "module u3a_context ([join [lmap connection $connections {regsub {.*\((\w+)\)} $connection {\1}}] {, }]);"
puts $top [join $declarations "\n"]
puts $top "  u3a u3a (\n[join $connections ",\n"]);"
puts $top "endmodule"
close $top
read_verilog $build/check_model.v
link_design u3a_context

# router and hub, or the tester, at the block's budgets, then the context
if {$mode eq "func"} {
  read_sdc tests/cases/model_outside.sdc
  set hub_clock {LL_LAUNCH LL_CAPTURE}
  read_sdc $views/u3a.context.sdc
} else {
  read_sdc tests/cases/model_outside_shift.sdc
  read_sdc $views/u3a.shift_context.sdc
}

# comparison
# A model slack may lie below the flat one by the flat analysis's pessimism
# removal, which the model cannot carry, and must otherwise agree within the
# tolerance. The model is written with an ideal edge at every port, where the
# flat block has a BUFx4 edge of about 20 ps at SS, and the 5 ps tolerance
# covers that edge's effect on the first cell behind each port.
set tolerance 5.0
set report [open $build/check_model.$mode.$corner.rpt w]
set failures {}
set worst [dict create]
dict for {port figures} $flat {
  # The reset pins are asynchronous and carry no arc in the model, and the
  # clock ports' own slacks are those of the paths inside.
  if {$port in {clk_tp scan_clk rst_tp_n rst_pb_n rst_ll_n}} continue
  if {[dict get $figures direction] ni {input output}} continue
  set interface [port_group $port]
  if {$interface eq ""} {
    set interface scan
  }
  # The shift model carries the scan ports alone.
  if {$mode eq "shift" && $interface ni {scan_in scan_en scan_out}} continue
  foreach {check property} {setup slack_max hold slack_min} {
    set flat_slack [dict get $figures $check]
    set alone [dict get $figures ${check}_alone]
    set model_slack [get_property [get_ports $port] $property]
    if {$flat_slack eq "INF" || $model_slack eq "INF"} {
      if {$flat_slack ne $model_slack} {
        lappend failures "$port $check: flat $flat_slack ps, model $model_slack ps"
      }
      continue
    }
    set difference [expr {$model_slack - $flat_slack}]
    if {$model_slack > $flat_slack + $tolerance || $model_slack < $alone - $tolerance} {
      lappend failures [format "%s %s: model %.1f ps, flat %.1f ps (%.1f ps without pessimism removal)" \
        $port $check $model_slack $flat_slack $alone]
    }
    set key "$interface $check"
    if {![dict exists $worst $key]} {
      dict set worst $key [list 0 $difference $difference]
    }
    lassign [dict get $worst $key] count low high
    dict set worst $key [list [incr count] [expr {min($low, $difference)}] [expr {max($high, $difference)}]]
  }
}

# model slack less flat slack, lowest and highest, ps
puts $report [format "%-10s %-6s %-6s %6s %8s %8s" interface check corner ports lowest highest]
dict for {key values} $worst {
  lassign $key interface check
  puts $report [format "%-10s %-6s %-6s %6d %8.1f %8.1f" $interface $check $corner {*}$values]
}
if {![dict size $worst]} {
  lappend failures "no port was timed in both the model and the flat block"
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
set verdict [expr {[llength $failures] ? "MODEL FAIL" : "MODEL PASS"}]
set summary "$verdict in $mode mode at $corner, [llength $failures] slacks outside the tolerance of $tolerance ps"
puts $report $summary
close $report
puts $summary
if {[llength $failures]} {
  exit 1
}

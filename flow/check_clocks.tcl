source [file dirname [info script]]/timing.tcl

# One corner a session, so that the divided clocks take their own corner's
# latency up to their gates.
if {[llength $corners] != 1} {
  error "check_clocks: run with CORNERS set to one corner, not $corners"
}
set corner [lindex $corners 0]
set database $::env(DATABASE)

set ::clock_tree_built 1
load_design $build/$database.odb
read_spef $build/$database.$corner.spef

# the specification's limits, in ps
set skew_limit 80.0
set insertion_limits [dict create CLK_TP 350.0 CLK_PB 420.0 CLK_LL 420.0]

set sinks [clock_sinks]
if {![llength [dict get $sinks crossing]] || ![llength [dict get $sinks macros]]} {
  error "check_clocks: no crossing registers or macro clock pins were found"
}
set report [open $build/check_clocks.$corner.rpt w]
set table [clock_table $sinks $report]

set failures {}
dict for {clock limit} $insertion_limits {
  if {![dict exists $table "$clock $corner"]} {
    lappend failures "$clock reaches no register"
    continue
  }
  lassign [dict get $table "$clock $corner"] low average high
  if {$high > $limit} {
    lappend failures [format "%s insertion delay %.1f ps over %.0f ps" $clock $high $limit]
  }
  if {$high - $low > $skew_limit} {
    lappend failures [format "%s skew %.1f ps over %.0f ps" $clock [expr {$high - $low}] $skew_limit]
  }
}
lassign [dict get $table "shared $corner"] low average high
if {$high - $low > $skew_limit} {
  lappend failures [format "skew across the clocks at crossing registers and macro pins %.1f ps over %.0f ps" \
    [expr {$high - $low}] $skew_limit]
}

foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "CLOCKS FAIL at $corner" : "CLOCKS PASS at $corner"}]
close $report
puts [expr {[llength $failures] ? "CLOCKS FAIL at $corner: [join $failures {; }]" : "CLOCKS PASS at $corner"}]
if {[llength $failures]} {
  exit 1
}

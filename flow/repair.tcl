source [file dirname [info script]]/timing.tcl

# One corner a session: with both loaded, a divided clock takes the slow
# corner's latency up to its gate at the fast corner too, and hold would be
# repaired against arrivals that no single corner has.
if {[llength $corners] != 1} {
  error "repair: run with CORNERS set to one corner, not $corners"
}
set corner [lindex $corners 0]

set ::clock_tree_built 1
load_design $build/$::env(INPUT)
estimate_parasitics -placement

set report [open $build/[file rootname $::env(OUTPUT)].rpt w]
puts $report "before repair at $corner"
slack_table $report
set cells [llength [[ord::get_db_block] getInsts]]

# The kit's delay cells take less area than buffer chains for the macro
# inputs' 50 ps of hold.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
repair_design
# Passes are capped so that a design far from closure still reaches routing
# in bounded time, with its misses in the report.
repair_timing -setup -repair_tns 100 -max_passes 10
# Hold is judged at the slow corner too, where the trees spread further. The
# fast corner is repaired after global routing (grt_repair.tcl).
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
detailed_placement
check_placement
estimate_parasitics -placement

puts $report "\nafter repair at $corner, [expr {[llength [[ord::get_db_block] getInsts]] - $cells}] cells added"
slack_table $report
puts $report "\nclock latency at $corner, ps"
clock_table [clock_sinks] $report
close $report
write_db $build/$::env(OUTPUT)

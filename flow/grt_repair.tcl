source [file dirname [info script]]/timing.tcl

# One corner a session, for the reason given in repair.tcl.
if {[llength $corners] != 1} {
  error "grt_repair: run with CORNERS set to one corner, not $corners"
}
set corner [lindex $corners 0]

set ::clock_tree_built 1
load_design $build/$::env(INPUT)
source [file dirname [info script]]/route_layers.tcl

# The routes of the previous session are read back from the database, and
# every net that the repair touches is routed again below.
global_route -start_incremental
estimate_parasitics -global_routing

set name [file rootname $::env(OUTPUT)]
set report [open $build/$name.rpt w]
puts $report "before repair at $corner, global-route parasitics"
slack_table $report
set cells [llength [[ord::get_db_block] getInsts]]

if {$corner eq "ff"} {
  # On R12's layout, global-route parasitics read fast-corner hold at most
  # 11.2 ps better than sign-off's extraction at 99.9% of the 4,989
  # endpoints within 30 ps of the limit, and 15.3 ps at worst. The margin
  # covers all but two of them, which are left to the ECO's threshold swaps.
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
  repair_timing -hold -hold_margin 12 -max_buffer_percent 30
} else {
  # The hold buffers and the full route of the fast-corner sessions cost R14
  # 60 ps of setup at SS (CLK_PB +35.8 to -23.8 ps), so setup is repaired
  # once more after them.
  repair_timing -setup -repair_tns 100 -max_passes 10
}
detailed_placement
check_placement
global_route -end_incremental -allow_congestion -verbose

# After R14's 1,947 functional hold buffers the incremental route left 346
# overflows, so the first hold session routes in full. That moved CLK_PB hold
# from +12 to -13.3 ps, and hold is repaired once more. A full route in a
# later session would undo the repairs before it.
if {[info exists ::env(FULL_ROUTE)] && $::env(FULL_ROUTE)} {
  global_route -congestion_iterations 50 -verbose
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin 12 -max_buffer_percent 30
  detailed_placement
  check_placement
  global_route -end_incremental -allow_congestion -verbose
}
write_guides $build/7_grt.guide
estimate_parasitics -global_routing

puts $report "\nafter repair at $corner, [expr {[llength [[ord::get_db_block] getInsts]] - $cells}] cells added"
slack_table $report
puts $report "\nclock latency at $corner, ps"
clock_table [clock_sinks] $report
close $report
write_db $build/$::env(OUTPUT)

source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/eco_steps.tcl

# One corner a session, as in the repair passes: hold at the fast corner,
# setup at the slow one, each against sign-off's own parasitics.
load_routed $build/$::env(INPUT)
set corner $corners

set block [ord::get_db_block]
set report [open $build/[file rootname $::env(OUTPUT)].rpt w]
puts $report "before the ECO at $corner, with sign-off parasitics"
slack_table $report

remove_fillers
set before [cell_snapshot $block]
if {$corner eq "ff"} {
  # faster clock cells on the capture side first; they need no route
  puts $report "\nhold below 2 ps, capture branches taken to faster cells:"
  puts $report "swaps kept: [speed_capture_branches $block 2 $report]"
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
  repair_timing -hold -hold_margin 2
} else {
  repair_timing -setup -repair_tns 100 -max_passes 10
}
legalize_changes $block $before
set nets [unroute_changes $block $before]

puts $report "\nafter the ECO, [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $nets nets to route again"
slack_table $report
close $report
write_db $build/$::env(OUTPUT)

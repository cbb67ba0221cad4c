source [file dirname [info script]]/timing.tcl

set ::clock_tree_built 1
load_design $build/6_cts.odb

# layers
source [file dirname [info script]]/route_layers.tcl

global_route -congestion_iterations 50 -congestion_report_file $build/7_1_grt_congestion.rpt -verbose
write_guides $build/7_grt.guide

# antennas
# The technology has no antenna rules, so the check stands here to show that
# nothing needs a diode.
check_antennas -report_file $build/7_grt_antenna.rpt

# setup with global-route parasitics
estimate_parasitics -global_routing
set report [open $build/7_1_grt.rpt w]
puts $report "slack at $corners with global-route parasitics, before repair"
slack_table $report
# The incremental route must start before the repairs, or it sees none of
# their changes. R12 started it after them, and 177 pins on 168 nets of its
# global route had no wire.
global_route -start_incremental

# Once routed, scan flops whose QN also runs to the next chain link were up
# to 20% over the slew limit, so slew is repaired with that margin here.
# repair_design leaves nets alone that case analysis holds constant, so the
# test ports are released meanwhile.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -repair_tns 100 -max_passes 10
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/7_1_grt_congestion_after.rpt
write_guides $build/7_grt.guide
estimate_parasitics -global_routing
puts $report "\nafter repair"
slack_table $report
close $report

write_db $build/7_1_grt.odb

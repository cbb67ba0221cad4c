source [file dirname [info script]]/libraries.tcl

read_db $build/3_pdn.odb
read_constraints constraints/u3a.func.sdc

# every endpoint constrained
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  error "place: the constraints leave endpoints or clocks unchecked"
}

# wire estimates
source $platform/setRC.tcl
# Clock wires are estimated on M5, where the tree is routed, and not with the
# kit's average, which is close to M1.
set_wire_rc -clock -layer M5
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}

# tie cells next to their loads
# Until the chains are stitched every scan input has a tie cell of its own.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H

# pins next to their logic
# A placement without the pins shows where each port's registers want to be,
# and place_pins then orders the pins within the regions kept from the floorplan.
global_placement -skip_io -density 0.62
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.16 -min_distance 0.096

# global placement
# The target density is above the macro-free area's own (about 45%), so that
# timing-driven placement can keep the units compact.
global_placement -timing_driven -routability_driven -density 0.62 \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement

# electrical repair
# repair_design leaves nets alone that case analysis holds constant, so the
# test ports are released while their trees are buffered.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/4_place.odb

# reports
estimate_parasitics -placement
set report $build/4_place
tee -quiet -file $report.area report_design_area
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > $report.timing
report_checks -path_delay min -group_path_count 1 -digits 1 >> $report.timing
report_wns -digits 1 >> $report.timing
report_tns -digits 1 >> $report.timing
report_clock_min_period >> $report.timing

# failing paths by start, end, clocks and logic depth
set channel [open $report.paths w]
puts $channel [format "%9s %5s %-8s %-8s %-40s %s" slack depth launch capture start end]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
  set pins [get_property $path points]
  set depth [expr {([llength $pins] - 1) / 2}]
  puts $channel [format "%9.1f %5d %-8s %-8s %-40s %s" [get_property $path slack] $depth \
    [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $channel

# congestion from a global route estimate
tee -file $report.congestion {global_route -allow_congestion -verbose -congestion_report_file $report.congestion.rpt}

# picture
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $report.png]

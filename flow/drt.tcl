# Detailed routing is most of the run and has the machine to itself.
set_thread_count 12

read_db $::env(BUILD_DIR)/7_grt.odb
set build $::env(BUILD_DIR)
read_guides $build/7_grt.guide

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/8_route_drc.rpt -output_maze $build/8_route_maze.log -verbose 1

set violations [detailed_route_num_drvs]
set report [open $build/8_route.rpt w]
puts $report "router violations after the last pass: $violations"
close $report
if {$violations} {
  puts "drt: $violations violations remain, see $build/8_route_drc.rpt"
}

write_db $build/8_route.odb

set build build/u3a
read_db $build/2_floorplan.odb

# core sized for 60% with the planned aspect and margin
initialize_floorplan -site asap7sc7p5t -utilization 60 -aspect_ratio [expr {1 / 1.6}] -core_space 2.16
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
write_db $build/2_floorplan.odb

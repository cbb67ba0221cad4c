set_thread_count 6

set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set input [expr {[info exists ::env(INPUT)] ? $::env(INPUT) : "8_route.odb"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "9_final"}]
read_db $build/$input
set block [ord::get_db_block]

# fill
# Filler cells carry no metal but the rails, so they go in after routing. The
# placer wants fillers of each threshold voltage that a row holds.
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement

# final checks
check_antennas -report_file $build/${output}_antenna.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# database, DEF and netlist
write_db $build/$output.odb
write_def $build/$output.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/$output.v

# parasitics
# The kit has one set of extraction rules, so the corners' files hold the
# same parasitics.
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $build/$output.$corner.spef
}

# GDS
# The technology file's LEF paths count from the DEF's folder, so a run-time
# copy of the platform's .lyt names this run's LEF files.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach name {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_128x64 fakeregfile_32x46} {
  lappend lefs $platform/lef/$name.lef
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $build/klayout.lyt \
  --lef-files {*}$lefs --reference-dir $build
set cells {}
foreach flavor {R L SL} {
  lappend cells $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
# The register files have no layout in the kit.
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_.*}
exec klayout -zz -rd design_name=u3a -rd in_def=$build/$output.def -rd in_files=[join $cells " "] \
  -rd seal_file= -rd out_file=$build/$output.gds -rd tech_file=$build/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $build/${output}_gds.log

# picture
set script [open $build/layout_picture.py w]
puts $script {import pya
view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 760)}
close $script
exec klayout -zz -rd gds=$build/$output.gds -rd png=$build/$output.png -r $build/layout_picture.py

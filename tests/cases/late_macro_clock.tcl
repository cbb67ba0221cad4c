set build build/u3a
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_db $build/10_eco.odb

# read clock of the first data macro
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend macros [$inst getName]
  }
}
set macro [lindex [lsort $macros] 0]
set clock_pin [[[ord::get_db_block] findInst $macro] findITerm rclk]
lassign [$clock_pin getAvgXY] found x y
set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

# two delay cells ahead of the pin
for {set stage 0} {$stage < 2} {incr stage} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [sta::find_pin $macro/rclk] -location $location \
    -buffer_name macro_clock_delay_$stage -net_name macro_clock_delay_$stage
}
puts "late_macro_clock: $macro/rclk behind two HB4xp67 cells"
write_db $build/10_eco.odb

source [file dirname [info script]]/libraries.tcl

read_db $build/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M1 and M2 follow the rails, M5 and M6 form the mesh, and the M7 straps are
# the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The rule deck wants 45 nm between V6 cuts, and pdngen's default array leaves 34.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08

# macros
# The register files have their supply pins on M4 and obstruct M1 to M4, so the
# M5 straps that cross them take their pins.
define_pdn_grid -name data_macros -macro -cells fakeregfile_128x64 \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid data_macros -layers {M4 M5}

# The header macros are 6.08 um wide, so the core mesh puts a single M5 strap
# of a net across some of them. Straps of their own at 2.7 um give two or three
# of each net on every header macro and shorten the M4 run to the nearest via.
define_pdn_grid -name header_macros -macro -cells fakeregfile_32x46 \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid header_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.5
add_pdn_connect -grid header_macros -layers {M4 M5}
add_pdn_connect -grid header_macros -layers {M5 M6}

pdngen

# every supply pin on the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/3_pdn.odb

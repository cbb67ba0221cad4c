set build build/u3a
read_db $build/5_spares.odb
set block [ord::get_db_block]

# one spare flop moved into the pin channel west of a macro
set flop [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_*_SDFHx1_0] 0]
set macro {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
set box [$macro getBBox]
set inst [$block findInst $flop]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[$box xMin] - 6000}] [$box yMin]
$inst setPlacementStatus FIRM

# one spare inverter taken out of its cluster
set inverter [$block findInst [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_*_INVx1_0] 0]]
$inverter setDoNotTouch 0
[[$inverter findITerm A] getNet] setDoNotTouch 0
odb::dbInst_destroy $inverter
write_db $build/5_spares.odb

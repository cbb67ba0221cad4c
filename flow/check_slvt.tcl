set build $::env(BUILD_DIR)
read_db $build/$::env(DATABASE).odb

# the specification's limit
set limit 32.0

# Cells are counted without fill and taps, which carry no logic.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {!$cells} {
  error "check_slvt: the database holds no cells"
}
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
set line [format "SLVT %s: %d of %d cells, %.1f%% against %.0f%%" $verdict $slvt $cells $share $limit]
set report [open $build/check_slvt.rpt w]
puts $report $line
close $report
puts $line
if {$verdict eq "FAIL"} {
  exit 1
}

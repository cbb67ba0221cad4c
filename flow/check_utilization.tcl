set build $::env(BUILD_DIR)

# the specification's starting utilization and the tolerance of its rounding
set planned 54.0
set tolerance 1.0

# cells and macros over the core, at the floorplan and on the final layout
# The starting figure counts the synthesized cells alone, as the outline was
# sized from them, and leaves out the taps that the floorplan adds.
proc utilization {file {taps 1}} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set block [[$database getChip] getBlock]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || (!$taps && [string match TAPCELL* [$master getName]])} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  if {$core_area <= 0} {
    error "check_utilization: $file has no core"
  }
  set result [expr {100.0 * $used / $core_area}]
  odb::dbDatabase_destroy $database
  return $result
}

set starting [utilization $build/2_floorplan.odb 0]
set final [utilization $build/$::env(DATABASE).odb]
set verdict [expr {abs($starting - $planned) <= $tolerance ? "PASS" : "FAIL"}]
set line [format "UTILIZATION %s: %.1f%% at the floorplan against %.0f%%, %.1f%% on the final layout" \
  $verdict $starting $planned $final]
set report [open $build/check_utilization.rpt w]
puts $report $line
close $report
puts $line
if {$verdict eq "FAIL"} {
  exit 1
}

source [file dirname [info script]]/eco_steps.tcl
set_thread_count 8

# The functional ECO places its cells under wires that were routed before
# them, and the ECO's route holds those wires as they are. A flop's pins and
# obstructions reach M2, so such a wire can short to a new cell or to a new
# net, which the spacing check after the route does not look for (the first
# sign-off of release 1.1 found six shorts in LVS). The router's checker runs
# over the new cells, and every net of a short loses its wire, so that the
# next route takes it around them.
read_db $::env(BUILD_DIR)/$::env(INPUT)
set build $::env(BUILD_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set name [file rootname $::env(OUTPUT)]

# the ECO's cells, as eco_cones.py listed them
source $::env(CONES)
set names [concat [lmap cell $eco_cells {lindex $cell 0}] [lmap register $eco_registers {lindex $register 0}]]
set xs {}
set ys {}
foreach cell_name $names {
  set inst [$block findInst [string map {[ \\[ ] \\]} $cell_name]]
  if {$inst eq "NULL"} {
    error "eco_shorts: no cell $cell_name in the layout"
  }
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set margin [expr {3 * $dbu}]
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
set file $build/$name.drc
drt::check_drc -box $area -output_file $file -marker_name eco_shorts

set shorted [dict create]
set count 0
set markers [open $file]
set type ""
foreach line [split [read $markers] \n] {
  if {[regexp {^violation type: (.*)$} $line -> type]} continue
  if {[regexp {^\s*srcs: (.*)$} $line -> sources] && [regexp -nocase short $type]} {
    incr count
    foreach source [split [string trim $sources] " "] {
      if {[regexp {^net:(.*)$} $source -> net_name]} {
        dict set shorted $net_name 1
      }
    }
  }
}
close $markers

set report [open $build/$name.rpt w]
set list [open $build/10_6_eco_route.nets a]
set unrouted 0
foreach net_name [dict keys $shorted] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts $list $net_name
    puts $report "  $net_name"
    incr unrouted
  }
}
close $list
puts $report "shorts over the new cells: $count"
puts $report "nets to route again: $unrouted"
close $report
write_db $build/$::env(OUTPUT)

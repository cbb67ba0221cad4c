source [file dirname [info script]]/eco_steps.tcl
set_thread_count 8

# The ECO's route holds every other net as special wires, and the router
# keeps no corner spacing to them: R16's first ECO route left three corner
# spacing misses on M3, each between a changed net and a held one. The
# router's checker, run on the whole layout around the changed nets, finds
# them, and both nets of each such marker lose their wires, so that the next
# route takes them together as ordinary nets.
read_db $::env(BUILD_DIR)/$::env(INPUT)
set build $::env(BUILD_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set name [file rootname $::env(OUTPUT)]

set changed {}
set list [open $build/10_6_eco_route.nets]
foreach net_name [split [read $list] \n] {
  if {$net_name ne "" && $net_name ni $changed} {
    lappend changed $net_name
  }
}
close $list

# markers within 3 um of each changed net's cells
set margin [expr {3 * $dbu}]
set conflicts {}
set places {}
set index 0
foreach net_name $changed {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  lassign [net_extent [list $net]] x1 y1 x2 y2
  set area [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  set file $build/${name}_$index.drc
  incr index
  drt::check_drc -box $area -output_file $file -marker_name eco_check
  set markers [open $file]
  set type ""
  foreach line [split [read $markers] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} continue
    if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      set nets {}
      foreach source [split [string trim $sources] " "] {
        if {[regexp {^net:(.*)$} $source -> source_net]} {
          lappend nets $source_net
        }
      }
      # a marker between two nets, one of them changed
      if {[llength $nets] == 2 && [regexp -nocase spacing $type]} {
        if {[lindex $nets 0] in $changed || [lindex $nets 1] in $changed} {
          dict set conflicts [lsort $nets] $type
          set pending_pair [lsort $nets]
        }
      }
    }
    if {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> bx1 by1 bx2 by2 layer] \
        && [info exists pending_pair]} {
      dict lappend places $pending_pair [list $layer $bx1 $by1 $bx2 $by2]
      unset pending_pair
    }
  }
  close $markers
}

# With KEEP_HELD set, a net that no edit changed keeps its wire, and only
# the changed net of the marker is routed again, away from a keep-out at
# the marker that the next route reads (metal-only ECO, whose goal counts
# the rerouted nets).
set report [open $build/$name.rpt w]
set unrouted {}
set keep_held [expr {[info exists ::env(KEEP_HELD)] && $::env(KEEP_HELD)}]
if {$keep_held} {
  set keepouts [open $build/eco_keepouts a]
}
dict for {pair type} $conflicts {
  puts $report "  $type: [join $pair " and "]"
  set moving $pair
  if {$keep_held && !([lindex $pair 0] in $changed && [lindex $pair 1] in $changed)} {
    set moving {}
    foreach net_name $pair {
      if {$net_name in $changed} {
        lappend moving $net_name
      }
    }
    foreach place [dict get $places $pair] {
      puts $keepouts "[lindex $moving 0] $place"
    }
  }
  foreach net_name $moving {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend unrouted $net_name
    }
  }
}
if {$keep_held} {
  close $keepouts
}
puts $report "spacing markers at changed nets: [dict size $conflicts]"
puts $report "nets to route again: [llength $unrouted]"
close $report
write_db $build/$::env(OUTPUT)

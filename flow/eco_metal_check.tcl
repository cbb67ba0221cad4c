source [file dirname [info script]]/eco_steps.tcl
source [file dirname [info script]]/eco_wires.tcl
set_thread_count 8

# Spacing check of release 1.2.1's metal-only ECO, after each route of
# flow/eco_metal_route.tcl; it grew from flow/eco_check.tcl, the check of
# release 1.2's own ECO, which is kept as release 1.2 built it. The route
# holds every other net as special wires, and the router keeps no corner
# spacing to them (run R16). The router's checker, run around the changed
# nets, finds such markers. A net that no edit changed keeps its wire, since
# the ECO's goal counts the rerouted nets: only the changed net of a marker
# is routed again, away from a keep-out at the marker.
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

# A marker that comes back within 0.1 um of a keep-out of the same net
# means that the net cannot leave that place (a pin's access, run R31), so
# both nets are routed again there.
set report [open $build/$name.rpt w]
set unrouted {}
set earlier {}
if {[file exists $build/eco_keepouts]} {
  set file [open $build/eco_keepouts]
  set earlier [lsort -unique [split [string trim [read $file]] \n]]
  close $file
}
proc kept_out_before {net_name place} {
  lassign $place layer x1 y1 x2 y2
  foreach line $::earlier {
    lassign $line other other_layer ox1 oy1 ox2 oy2
    if {$other eq $net_name && $other_layer eq $layer && abs($ox1 - $x1) < 0.1 && abs($oy1 - $y1) < 0.1} {
      return 1
    }
  }
  return 0
}
set released {}
# the released wires of the nets that the edit only gave new pins, from
# flow/eco_metal.tcl
set branch_wires [dict create]
if {[file exists $build/eco_branch_wires]} {
  set file [open $build/eco_branch_wires]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 3} {
      dict set branch_wires [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $file
}
set branch_list [open $build/eco_branches a]
set keepouts [open $build/eco_keepouts a]
dict for {pair type} $conflicts {
  puts $report "  $type: [join $pair " and "]"
  set moving $pair
  if {!([lindex $pair 0] in $changed && [lindex $pair 1] in $changed)} {
    set moving {}
    foreach net_name $pair {
      if {$net_name in $changed} {
        lappend moving $net_name
      }
    }
    set again 0
    foreach place [dict get $places $pair] {
      if {[kept_out_before [lindex $moving 0] $place]} {
        set again 1
      }
    }
    if {$again} {
      lappend released [lindex $moving 0]
      set moving $pair
      puts $report "    back at an earlier keep-out: both nets are routed again, without its keep-outs"
    } else {
      foreach place [dict get $places $pair] {
        puts $keepouts "[lindex $moving 0] $place"
      }
    }
  }
  foreach net_name $moving {
    set net [$block findNet $net_name]
    if {$net_name in $unrouted} continue
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend unrouted $net_name
      # a net that the edit only gave new pins gets its released wire back,
      # and the next route draws its branch again
      if {[dict exists $branch_wires $net_name]} {
        lassign [dict get $branch_wires $net_name] gained ops
        write_ops $ops $net
        puts $branch_list [list $net_name {*}$gained]
      }
    }
  }
}
close $branch_list
close $keepouts
# the keep-outs of a net routed again with its partner are dropped
if {[llength $released]} {
  set file [open $build/eco_keepouts]
  set lines [split [string trim [read $file]] \n]
  close $file
  set file [open $build/eco_keepouts w]
  foreach line $lines {
    if {[lindex $line 0] ni $released} {
      puts $file $line
    }
  }
  close $file
}
puts $report "spacing markers at changed nets: [dict size $conflicts]"
puts $report "nets to route again: [llength $unrouted]"
close $report
write_db $build/$::env(OUTPUT)

source [file dirname [info script]]/libraries.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef
read_verilog $build/1_synth.v
link_design u3a
read_constraints constraints/u3a.func.sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# die from the synthesized area
# Sizes are kept on a 2.16 um grid, the common multiple of the site width, the
# row height and the M4 pitch, so that macro pins land on M4 tracks.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.54
set aspect 1.6
set grid 2.16
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {$grid * round(sqrt($core_area / $aspect) / $grid)}]
set core_width [expr {$grid * round($aspect * $core_height / $grid)}]
set margin $grid
set core_lx $margin
set core_ly $margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

# macros by direction
# Downstream buffers are written on CLK_PB, upstream buffers are read on it.
proc clock_net {inst pin} {
  return [[[$inst findITerm $pin] getNet] getName]
}
set macros [dict create]
foreach direction {down up} {
  foreach master {fakeregfile_128x64 fakeregfile_32x46} {
    dict set macros $direction $master {}
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  if {[clock_net $inst wclk] eq "clk_pb"} {
    set direction down
  } elseif {[clock_net $inst rclk] eq "clk_pb"} {
    set direction up
  } else {
    error "floorplan: [$inst getName] is clocked by neither side of CLK_PB"
  }
  dict set macros $direction $master [linsert [dict get $macros $direction $master] end [$inst getName]]
}
dict for {direction masters} $macros {
  dict for {master names} $masters {
    if {[llength $names] != 4} {
      error "floorplan: [llength $names] $direction $master macros, not 4"
    }
  }
}

# macro rows
# Each row holds the data macros by pair (their instance names sort by pair)
# and then two columns of two stacked header macros, all with their pins to
# the west. Every column keeps a 10.8 um channel of rows on its west side for
# pin escape, interface registers and hold buffers. The south row is split at
# the middle of the south edge to leave room for the clock unit and the south
# pins. Macro x positions stay on 0.432 um, a multiple of the site width and
# of the M5 pitch.
set halo 1.08
set channel [expr {10.8 + 2 * $halo}]
set gap 21.6
set step_grid 0.432

proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}
proc place_column {column x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach name $column {
    set inst [[ord::get_db_block] findInst $name]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set y [expr {$y + [microns [[$inst getMaster] getHeight]]}]
  }
}

dict for {direction masters} $macros {
  set data [lsort -dictionary [dict get $masters fakeregfile_128x64]]
  set header [lsort -dictionary [dict get $masters fakeregfile_32x46]]
  set row [list {*}[lmap name $data {list $name}] [lrange $header 0 1] [lrange $header 2 3]]
  set widths [lmap column $row {microns [[[$block findInst [lindex $column 0]] getMaster] getWidth]}]
  set row_width [expr {[tcl::mathop::+ {*}$widths] + ([llength $row] - 1) * $channel}]
  if {$direction eq "up"} {
    set row_width [expr {$row_width - $channel + $gap}]
  }
  set x [expr {$step_grid * round(($core_lx + $core_ux - $row_width) / 2.0 / $step_grid)}]
  if {$x - $core_lx < $channel} {
    error [format "floorplan: the %s macro row is %.1f um wide and does not fit a %.1f um core" \
      $direction $row_width $core_width]
  }

  set index 0
  foreach column $row width $widths {
    set height 0.0
    foreach name $column {
      set height [expr {$height + [microns [[[$block findInst $name] getMaster] getHeight]]}]
    }
    place_column $column $x [expr {$direction eq "down" ? $core_uy - $height : $core_ly}]
    incr index
    set step [expr {$direction eq "up" && $index == 3 ? $gap : $channel}]
    set east [expr {$x + $width}]
    set x [expr {$step_grid * round(($east + $step) / $step_grid)}]
    if {$direction eq "up" && $index == 3} {
      set south_lx [expr {$east + $halo}]
      set south_ux [expr {$x - $halo}]
    }
  }
}

# rows, halos and taps
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# pins
# Transport pins take the west edge, hub and sideband pins the east edge, each
# direction in its own half; clock, reset, divider sync and scan pins sit at the
# middle of the south edge in the gap of the south macro row.
proc ports {pattern} {
  return [lmap port [get_ports $pattern] {get_full_name $port}]
}
set middle [expr {$core_ly + $core_height / 2.0}]
set band [expr {$core_height * 0.05}]
set_io_pin_constraint -pin_names [ports tp_rx_*] -region left:$middle-$core_uy
set_io_pin_constraint -pin_names [ports tp_tx_*] -region left:$core_ly-$middle
set_io_pin_constraint -pin_names [ports hub_dn_*] -region right:[expr {$middle + $band}]-$core_uy
set_io_pin_constraint -pin_names [ports hub_up_*] -region right:$core_ly-[expr {$middle - $band}]
set_io_pin_constraint -pin_names [ports sb_*] \
  -region right:[expr {$middle - $band}]-[expr {$middle + $band}]
set_io_pin_constraint \
  -pin_names [ports {clk_tp scan_clk div_sync rst_*_n scan_mode scan_en scan_in* scan_out*}] \
  -region bottom:$south_lx-$south_ux
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.16 -min_distance 0.096

# routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

report_design_area
write_db $build/2_floorplan.odb

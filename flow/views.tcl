source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/port_timing.tcl

# The views run beside the whole sign-off run.
set_thread_count 2

# With several corners loaded, the fast model would take the slow corner's
# clock-to-output and hide hold misses at the level above.
if {[llength $corners] != 1} {
  error "views: run with CORNERS set to one corner, not $corners"
}
set corner [lindex $corners 0]
set database $::env(DATABASE)
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set views $build/views
file mkdir $views

# The model SDC has no driving cell, which would otherwise count into every
# arc, and no uncertainty, which the level above adds.
set ::env(SDC) [dict get {func constraints/u3a.model.sdc shift constraints/u3a.model_shift.sdc} $mode]
set ::clock_tree_built 1
load_design $build/$database.odb
read_spef $build/$database.$corner.spef
if {$mode eq "shift"} {
  hold_open_gates
}

# setup and hold with derates
# A setup arc must hold the late data path against the early clock, and a hold
# arc the early data path against the late clock. Both are read as slacks from
# an ideal launch at the port, so each margin is the period less the setup
# slack, or the hold slack negated.
set period [dict get {func 888.889 shift 10000} $mode]
create_clock -name PORT_EDGE -period $period
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk_tp scan_clk}} {
    lappend data_inputs $port
  }
}
set_input_delay 0 -clock PORT_EDGE $data_inputs

# The margins are read with the edge that the block's driving cell gives at
# each input, as the views session of the mode measured it. The level above
# adds its own driver's delay, but the first cells behind a loaded input
# (scan_en drives nine) are slower on that edge than on an ideal one.
set slews 0
set input [open $build/check_sdc.$mode.$corner.flat r]
while {[gets $input line] >= 0} {
  lassign [split $line "\t"] kind port late_rise late_fall early_rise early_fall
  if {$kind eq "slew" && $port ni {clk_tp scan_clk}} {
    set_input_transition -max -rise $late_rise [get_ports $port]
    set_input_transition -max -fall $late_fall [get_ports $port]
    set_input_transition -min -rise $early_rise [get_ports $port]
    set_input_transition -min -fall $early_fall [get_ports $port]
    incr slews
  }
}
close $input
if {$slews != [llength $data_inputs]} {
  error "views: check_sdc.$mode.$corner.flat gives the edge of $slews inputs, not of [llength $data_inputs]"
}
set margins [dict create]
foreach port $data_inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set setup [get_property $port slack_max_$edge]
    set hold [get_property $port slack_min_$edge]
    if {$setup ne "INF"} {
      dict set margins $name setup_rising $edge [expr {$period - $setup}]
    }
    if {$hold ne "INF"} {
      dict set margins $name hold_rising $edge [expr {-$hold}]
    }
  }
}

# load of each input in the early analysis
# A pin's capacitance in the kit ranges over its edges, and the model has one
# value per pin, the highest, so the early model takes the lowest.
set early_loads [dict create]
foreach port $data_inputs {
  set name [get_full_name $port]
  sta::redirect_string_begin
  report_net -digits 5 $name
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)} $text -> load]} {
    error "views: report_net gives no capacitance for $name"
  }
  dict set early_loads $name $load
}

# clock-to-output at the load of the model SDC
# write_timing_model takes each output's table from the late analysis, with
# the port's own wire left out. Each table is shifted so that at this load
# it gives the session's nominal arrival, late in the model and early in its
# twin for the early analysis. The level above derates both as any cell.
foreach side {early late} {
  foreach kind {cell_delay net_delay} {
    set_timing_derate -$side -$kind 1.0
  }
}
set_output_delay 0 -clock PORT_EDGE [all_outputs]
set arrivals [dict create]
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set late [get_property $port slack_max_$edge]
    if {$late ne "INF"} {
      dict set arrivals $name late $edge [expr {$period - $late}]
      dict set arrivals $name early $edge [get_property $port slack_min_$edge]
      dict set arrivals $name load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    }
  }
}

# nominal model
# write_timing_model leaves the derates out of every arc. It also changes the
# session's later timing of the outputs, so it comes after the timing above.
set name [dict get {func u3a shift u3a.shift} $mode].$corner
set library [string map {. _} $name]
set nominal $views/$name.nominal.lib
write_timing_model -library_name $library -cell_name u3a $nominal

# table value at a load, by linear interpolation
proc table_value {indices values load} {
  set last [expr {[llength $indices] - 1}]
  set segment 0
  while {$segment < $last - 1 && $load > [lindex $indices $segment+1]} {
    incr segment
  }
  lassign [lrange $indices $segment $segment+1] x0 x1
  lassign [lrange $values $segment $segment+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# write_timing_model keeps arcs that the constraints cut: clock-to-output
# arcs on the functional outputs and the path from scan_en to scan_out. The
# shift model drops every arc of a functional pin and every arc from scan_en
# to an output.
set source [open $nominal r]
set lines {}
set pin ""
set group {}
set depth 0
set dropped 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {!$depth && $mode eq "shift" && [regexp {^\s*timing\(\) \{} $line]} {
    set depth 1
    set group [list $line]
    continue
  } elseif {$depth} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {!$depth} {
      if {[port_group $pin] ni {scan_in scan_en scan_out}
          || ([port_group $pin] eq "scan_out" && [lsearch -regexp $group {related_pin : "scan_en"}] >= 0)} {
        incr dropped
      } else {
        lappend lines {*}$group
      }
    }
    continue
  }
  lappend lines $line
}
close $source

set late_library [open $views/$name.lib w]
set early_library [open $views/$name.min.lib w]
set pin ""
set role ""
set edge ""
set capacitance 0.0
set indices {}
set replaced 0
set shifted 0
foreach line $lines {
  set late_line $line
  set early_line $line
  if {[regexp {^library \(u3a_\w+\)} $line]} {
    set early_line "library (${library}_min) \{"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set role ""
  } elseif {[regexp {^(\s*capacitance : )([0-9.]+);} $line -> head capacitance]} {
    if {[dict exists $early_loads $pin]} {
      set early_line [format "%s%.5f;" $head [dict get $early_loads $pin]]
    }
  } elseif {[regexp {timing_type : (\w+);} $line -> role]} {
  } elseif {[regexp {(rise|fall)_constraint} $line -> edge]} {
  } elseif {[regexp {cell_(rise|fall)} $line -> edge]} {
  } elseif {[regexp {(rise|fall)_transition} $line]} {
    set edge ""
  } elseif {[regexp {index_1\("([^"]*)"\)} $line -> text]} {
    set indices [split [string map {" " ""} $text] ,]
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);)} $line -> head text tail]} {
    if {$role in {setup_rising hold_rising}} {
      if {![dict exists $margins $pin $role $edge]} {
        error "views: $pin has a $role $edge arc in the model but no slack in the timing"
      }
      set late_line [format "%s%.5f%s" $head [dict get $margins $pin $role $edge] $tail]
      set early_line $late_line
      incr replaced
    } elseif {$role eq "rising_edge" && $edge ne ""} {
      if {![dict exists $arrivals $pin late $edge]} {
        error "views: $pin has a clock-to-output $edge arc in the model but no arrival in the timing"
      }
      set values [split [string map {" " ""} $text] ,]
      set load [expr {$capacitance + [dict get $arrivals $pin load]}]
      set at_load [table_value $indices $values $load]
      foreach {side channel} {late late_line early early_line} {
        set shift [expr {[dict get $arrivals $pin $side $edge] - $at_load}]
        set $channel "$head[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]$tail"
      }
      incr shifted
    }
  }
  puts $late_library $late_line
  puts $early_library $early_line
}
close $late_library
close $early_library
file delete $nominal
if {!$replaced || !$shifted} {
  error "views: the model has no setup, hold or clock-to-output arc"
}
puts "views: $name.lib and $name.min.lib, $replaced setup and hold values from the derated timing, $shifted clock-to-output tables shifted, $dropped arcs dropped"

if {$mode eq "shift"} {
  exit
}

# insertion delay at the port registers
# Every register is on CLK_TP here, so this is the nominal latency from the
# clk_tp pin that the model's arcs hold.
set register_clocks [dict create]
foreach pin [sta::all_registers -clock_pins] {
  dict set register_clocks [get_full_name [$pin instance]] $pin
}
set report [open $views/u3a.insertion.$corner.rpt w]
foreach {interface patterns} {transport {tp_*} hub {hub_*} sideband {sb_*} div_sync {div_sync}} {
  set registers [dict create]
  set inputs [get_ports -filter "direction == input" $patterns]
  set outputs [get_ports -filter "direction == output" $patterns]
  set pins {}
  if {[llength $inputs]} {
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      lappend pins [get_property $path_end endpoint]
    }
  }
  if {[llength $outputs]} {
    foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      lappend pins [get_property $path_end startpoint]
    }
  }
  foreach pin $pins {
    set instance [get_full_name [$pin instance]]
    if {[dict exists $register_clocks $instance]} {
      dict set registers $instance [dict get $register_clocks $instance]
    }
  }
  set times {}
  dict for {instance pin} $registers {
    lappend times [dict get [clock_arrivals $pin] $corner CLK_TP]
  }
  if {![llength $times]} {
    error "views: no port register found for the $interface interface"
  }
  puts $report [format "%-10s %-6s %9d %8.1f %8.1f %8.1f" $interface $corner [llength $times] \
    [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
}
close $report

# layout, netlist and constraints, once
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/u3a.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/u3a.v
  file copy -force constraints/u3a.context.sdc $views/u3a.context.sdc
  file copy -force constraints/u3a.shift_context.sdc $views/u3a.shift_context.sdc
  file copy -force $build/$database.gds $views/u3a.gds
}
file copy -force $build/$database.$corner.spef $views/u3a.$corner.spef

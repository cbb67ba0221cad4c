source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/port_timing.tcl

# The views run beside the whole sign-off run.
set_thread_count 2

if {[llength $corners] != 1} {
  error "views_sdc: run with CORNERS set to one corner, not $corners"
}
set corner [lindex $corners 0]
set mode $::env(MODE)
set database $::env(DATABASE)
set views $build/views
file mkdir $views

# the mode's constraints as sign-off reads them
# In shift mode the clock gates' test enables are held at 0 before the
# constraints, since OpenSTA passes no rising edge through an ICG whose SE is
# held at 1 and the reference registers would be picked among the free
# registers alone. The held pins go into the written file too.
set ::env(SDC) [dict get {
  func {constraints/u3a.func.sdc}
  shift {constraints/u3a.shift.sdc constraints/u3a.scan.sdc}
} $mode]
set ::clock_tree_built 1
load_design $build/$database.odb $build/$database.$corner.spef [expr {$mode eq "shift"}]

# reference registers
# Each port budget counts from the clock arrival at the register that
# at_mean_arrival picked for this corner, the late one for a -max delay and
# the early one for a -min delay.
set references [dict create]
foreach key [array names ::clock_arrival::chosen] {
  set clock [lindex [split $key ,] 0]
  set pin $::clock_arrival::chosen($key)
  dict set references [get_full_name $pin] [dict create clock $clock \
    max [clock_edge_arrival $clock $pin max] min [clock_edge_arrival $clock $pin min]]
}
if {![dict size $references]} {
  error "views_sdc: the $mode constraints picked no reference register"
}

# constraints as read, one command a line
set raw $build/views_sdc.$mode.$corner.raw
write_sdc -no_timestamp -digits 4 $raw
set commands {}
set command ""
set source [open $raw r]
while {[gets $source line] >= 0} {
  append command $line
  if {[string index $command end] eq "\\"} {
    set command "[string range $command 0 end-1] "
    continue
  }
  if {![info complete $command]} {
    append command "\n"
    continue
  }
  lappend commands $command
  set command ""
}
close $source
file delete $raw
if {$command ne "" || ![llength $commands]} {
  error "views_sdc: write_sdc left an incomplete command or none"
}

# port delays as numbers
# A port delay on a generated clock (CLK_LL) would earn pessimism removal on
# the clock's source path inside the block, which the level above does not
# share, so such delays count from a virtual twin of the clock with its
# period, waveform and uncertainty.
set ports_clocks [dict create]
dict for {pin values} $references {
  set clock [sta::find_clock [dict get $values clock]]
  if {[$clock is_generated]} {
    set name [get_name $clock]
    set edges [lmap time [$clock waveform] {format %.6f [sta::time_sta_ui $time]}]
    dict set ports_clocks $name [list "create_clock -name ${name}_PORTS -period [format %.6f [sta::time_sta_ui [$clock period]]] -waveform {$edges}"]
  }
}
foreach command $commands {
  if {[regexp {^set_clock_uncertainty (.*) (\S+)$} $command -> flags clock] && [dict exists $ports_clocks $clock]} {
    dict lappend ports_clocks $clock "set_clock_uncertainty $flags ${clock}_PORTS"
  }
}

set output [open $views/u3a.$mode.$corner.sdc w]
puts $output "# u3a $mode mode at [string toupper $corner], written by flow/views_sdc.tcl from $database"
puts $output "# Every port delay holds its budget and the clock arrival at the block's reference register."
set converted 0
set held 0
foreach command $commands {
  if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*)$} $command -> name value rest]
      && [regexp {^(.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $rest -> head reference tail]} {
    set pin [get_full_name [get_pins $reference]]
    if {![dict exists $references $pin]} {
      error "views_sdc: $pin is a reference pin that at_mean_arrival did not pick"
    }
    if {!$converted} {
      dict for {clock lines} $ports_clocks {
        puts $output "# ${clock}_PORTS"
        puts $output [join $lines "\n"]
      }
    }
    set clock [dict get $references $pin clock]
    if {[dict exists $ports_clocks $clock]} {
      set head [string map [list "\{$clock\}" "\{${clock}_PORTS\}"] $head]
      set tail [string map [list "\{$clock\}" "\{${clock}_PORTS\}"] $tail]
    }
    set sides {}
    foreach side {max min} {
      if {[regexp -- "-$side\\M" $command]} {
        lappend sides $side
      }
    }
    if {![llength $sides]} {
      set sides {max min}
    }
    foreach side $sides {
      set flags [regsub -all -- {-(max|min)\M} "$head$tail" ""]
      set arrival [dict get $references $pin $side]
      set delay [expr {$name eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
      puts $output [format "%s %.4f -%s %s" $name $delay $side [regsub -all {\s+} [string trim $flags] " "]]
      incr converted
    }
    continue
  }
  if {[string match {set_case_analysis 0 \[get_pins*/SE\}\]} $command] && !$held} {
    puts $output "# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so the"
    puts $output "# gates' test enables are held at 0 for the timer, and each passes the clock."
    set held 1
  }
  if {[regexp {clock_arrival|at_mean_arrival|reference_pin|^source } $command]} {
    error "views_sdc: a command still needs the helper: $command"
  }
  puts $output $command
}
close $output
if {!$converted} {
  error "views_sdc: no port delay had a reference pin"
}

# sign-off's figures at this corner
set report [open $build/check_sdc.$mode.$corner.flat w]
puts $report [join [list block {*}[block_slacks]] "\t"]
dict for {pin values} $references {
  puts $report [join [list reference $pin [dict get $values clock] [dict get $values min] [dict get $values max]] "\t"]
}
# edge of the driving cell at each input, for the model's margins
foreach port [all_inputs] {
  puts $report [join [list slew [get_full_name $port] [get_property $port slew_max_rise] [get_property $port slew_max_fall] \
    [get_property $port slew_min_rise] [get_property $port slew_min_fall]] "\t"]
}
set flat [port_slacks]
# Each port is timed again without pessimism removal, which the written
# constraints cannot carry, since their delays start from no clock pin.
set sta_crpr_enabled 0
set alone [port_slacks]
dict for {port values} $flat {
  puts $report [join [list port $port {*}$values {*}[dict get $alone $port]] "\t"]
}
close $report
puts "views_sdc: u3a.$mode.$corner.sdc, $converted port delays from [dict size $references] reference registers"

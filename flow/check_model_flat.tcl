source [file dirname [info script]]/timing.tcl

set_thread_count 2

if {[llength $corners] != 1} {
  error "check_model_flat: run with CORNERS set to one corner, not $corners"
}
set corner [lindex $corners 0]
set database $::env(DATABASE)

# flat block as sign-off reads it
# The parasitics come before the constraints, so that the port budgets are
# counted from the extracted clock arrival.
read_db $build/$database.odb
read_spef $build/$database.$corner.spef
set ::clock_tree_built 1
read_sdc constraints/u3a.func.sdc

# latest or earliest arrival of a clock's rising edge at a pin, in ps
proc clock_edge_arrival {clock pin side} {
  set times {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> name] && $name eq $clock} {
      lappend times [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {![llength $times]} {
    error "check_model_flat: $clock does not reach [get_full_name $pin]"
  }
  return [tcl::mathfunc::$side {*}$times]
}

# outside clock arrivals and port slacks
# A port budget counts from the clock arrival at the reference register. An
# input is launched at its latest or earliest arrival, and an output is
# captured at the latency that the timer gives the output's check.
set output [open $build/check_model.$corner.flat w]
set capture [dict create]
foreach side {max min} {
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1] {
    dict set capture [get_name [$path_end target_clk]] $side [sta::time_sta_ui [$path_end target_clk_delay]]
  }
}
foreach clock {CLK_TP CLK_LL} {
  set reference [lindex [at_mean_arrival $clock] end]
  puts $output [join [list outside $clock \
    [clock_edge_arrival $clock $reference min] [clock_edge_arrival $clock $reference max] \
    [dict get $capture $clock max] [dict get $capture $clock min]] "\t"]
}
set slacks [dict create]
foreach port [get_ports *] {
  dict set slacks [get_full_name $port] [list [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
# Each port is timed again without pessimism removal. The part that it
# removes lies on the block's clock path from clk_tp to the reference register,
# which the clock of the level above does not share, so the model cannot
# carry it.
set sta_crpr_enabled 0
dict for {name values} $slacks {
  set port [get_ports $name]
  puts $output [join [list port $name {*}$values [get_property $port slack_max] [get_property $port slack_min]] "\t"]
}
close $output

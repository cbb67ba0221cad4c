# port groups by interface, in the order of the reports
set port_groups {
  transport {tp_*}
  hub {hub_*}
  sideband {sb_*}
  div_sync {div_sync}
  scan_in {scan_in*}
  scan_en {scan_en}
  scan_out {scan_out*}
  reset {rst_*}
}

proc port_group {port} {
  foreach {group patterns} $::port_groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $group
      }
    }
  }
  return ""
}

# latest or earliest arrival of a clock's rising edge at a pin, in ps
proc clock_edge_arrival {clock pin side} {
  sta::worst_slack_cmd max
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
    error "$clock does not reach [get_full_name $pin]"
  }
  return [tcl::mathfunc::$side {*}$times]
}

# setup and hold slack of every data port that case analysis leaves free,
# in ps or INF
proc port_slacks {} {
  set slacks [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[port_group $name] eq "" || [sta::pin_sim_logic_value [sta::find_pin $name]] in {0 1}} continue
    dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}

proc block_slacks {} {
  return [list [worst_slack -max] [worst_slack -min]]
}

# clock gates held open
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so the
# test enable of such a gate is held at 0 instead. The gate then passes the
# clock as an open gate does, and only the check on SE is lost.
proc hold_open_gates {} {
  set pins {}
  foreach pin [clock_gate_test_enables] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend pins $pin
    }
  }
  if {[llength $pins]} {
    set_case_analysis 0 $pins
  }
  return [llength $pins]
}

# output pin of a net or an instance, or NULL
proc output_pin {object} {
  foreach iterm [$object getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# instance that drives a net, or NULL
proc driver {net} {
  set pin [output_pin $net]
  return [expr {$pin eq "NULL" ? "NULL" : [$pin getInst]}]
}

proc output_net {inst} {
  set pin [output_pin $inst]
  return [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
}

proc loads {net} {
  return [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} { set iterm } else continue}]
}

proc input_iterms {inst} {
  return [lmap iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue
  }]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

# middle of an instance, in database units
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# port buffers
# An input port needs one when a load on its net is not a buffer or inverter,
# an output port when its driver is not. The clock ports feed the root
# multiplexer, whose cells are the ports' buffers, and scan_mode and scan_en
# get buffer trees from repair_design, so they are skipped until then.
# Returns the ports buffered.
proc buffer_logic_ports {block {skipped {clk_tp scan_clk scan_mode scan_en}}} {
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $skipped} continue
    set logic 0
    foreach iterm [$net getITerms] {
      if {([$bterm getIoType] eq "OUTPUT") != ([$iterm getIoType] eq "OUTPUT")} continue
      if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set logic 1
      }
    }
    if {!$logic} continue
    set port [$bterm getName]
    set name [regsub -all {[\[\]]} $port _]
    set x [[$bterm getBBox] xCenter]
    set y [[$bterm getBBox] yCenter]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [sta::find_net [$net getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name port_buffer_$name -net_name port_net_$name
    lappend buffered $port
  }
  return $buffered
}

set build build/u3a
read_db $build/10_eco.odb
set block [ord::get_db_block]

# idle request into the root gate enables, ahead of any buffers
set register [$block findInst clock_unit.idle_next_reg]
if {$register eq "NULL"} {
  error "idle_request_tied: clock_unit.idle_next_reg is not in $build/10_eco.odb"
}
set request [[$register findITerm D] getNet]
while {1} {
  set driver NULL
  foreach iterm [$request getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
  set request [[$driver findITerm A] getNet]
}

# Its loads move to a tie-low cell, so idle never closes the CLK_TP, CLK_PB
# and macro clock gates.
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] idle_request_tie]
$tie setLocation [[$register getBBox] xMin] [[$register getBBox] yMin]
$tie setPlacementStatus PLACED
set tied [odb::dbNet_create $block idle_request_tied]
[$tie findITerm L] connect $tied
set moved 0
foreach iterm [$request getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $tied
    incr moved
  }
}
puts "idle_request_tied: $moved loads of [$request getName] tied low"
write_db $build/10_eco.odb
write_verilog -remove_cells {FILLER* TAPCELL*} $build/10_eco.v

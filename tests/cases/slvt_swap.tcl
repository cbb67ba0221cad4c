set build build/u3a
read_db $build/10_eco.odb
if {[[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] eq "NULL"} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# every combinational cell of the logic on its SLVT twin; the spares are
# marked do-not-touch, which OpenDB keeps from a swap
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]] || [$inst isDoNotTouch]} continue
  if {[$master findMTerm CLK] ne "NULL"} continue
  if {![regsub {_ASAP7_75t_[RL]$} [$master getName] _ASAP7_75t_SL twin]} continue
  set slvt [[ord::get_db] findMaster $twin]
  if {$slvt eq "NULL"} continue
  $inst swapMaster $slvt
  incr swapped
}
puts "slvt_swap: $swapped cells moved to SLVT"
write_db $build/10_eco.odb

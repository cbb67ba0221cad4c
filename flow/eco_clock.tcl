source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/eco_steps.tcl

# First ECO step on the routed block: clock slew at the registers, against
# sign-off's parasitics at the typical corner, where the clock slew limit
# of 60 ps applies. A routed leaf wire can detour, so that its far
# registers see a slew that the tree's estimate did not show. Each leaf net
# with a clock pin over the target gets a second buffer, driven from the same
# net as its own and placed among the pins over the target and the registers
# nearer to them than to the buffer; those registers move to the new buffer,
# so their latency stays that of a leaf buffer.
if {$corners ne "tt"} {
  error "eco_clock: run with CORNERS=tt, not $corners"
}
load_routed $build/$::env(INPUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# target in ps, 3 ps under the limit
# The split leaves are routed after this session and timed with their new
# wires only by sign-off, so pins just under the limit are taken too.
set target 57.0
if {[info exists ::env(CLOCK_SLEW_TARGET)]} {
  set target $::env(CLOCK_SLEW_TARGET)
}

proc pin_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [sta::time_sta_ui [tcl::mathfunc::max [$vertex slew rise max] [$vertex slew fall max]]]
}

set report [open $build/[file rootname $::env(OUTPUT)].rpt w]
puts $report "clock pins over $target ps at TT, with sign-off parasitics"

# pins over the target, by the net that clocks them
set over [dict create]
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set slew [pin_slew $pin]
  set worst [expr {max($worst, $slew)}]
  if {$slew <= $target} continue
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend over [[$iterm getNet] getName] $iterm
  puts $report [format "  %-50s %6.1f ps" [get_full_name $pin] $slew]
}
puts $report "worst clock pin slew: [format %.1f $worst] ps, [dict size $over] nets to split"

remove_fillers
set before [cell_snapshot $block]
set split {}
dict for {name pins} $over {
  set net [$block findNet $name]
  set moved [split_net $block $net $pins clkbuf_split clknet_split CLOCK]
  if {$moved eq ""} {
    puts $report "  $name: not driven by a buffer, left as it is"
    continue
  }
  lappend split $name
  puts $report "  $name: $moved"
}

legalize_changes $block $before
set nets [unroute_changes $block $before]
puts $report "\n[llength $split] nets split, $nets nets to route again"
close $report
write_db $build/$::env(OUTPUT)

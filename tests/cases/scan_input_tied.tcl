set build build/u3a

# middle flop of chain 3
set chains [open $build/6_1_cts.chains]
gets $chains
while {[gets $chains line] >= 0} {
  lassign [split $line \t] chain clock length inverted flops
  if {$chain == 3} break
}
close $chains
if {$chain != 3} {
  error "scan_input_tied: $build/6_1_cts.chains has no chain 3"
}
set flop [string map {\\ {}} [lindex $flops [expr {$length / 2}]]]

# its scan input tied low in the final netlist
set file [open $build/10_eco.v]
set netlist [read $file]
close $file
set start [string first " \\$flop " $netlist]
if {$start < 0} {
  error "scan_input_tied: $flop is not in $build/10_eco.v"
}
set end [string first ");" $netlist $start]
set cell [string range $netlist $start $end]
if {![regsub {\.SI\([^)]*\)} $cell {.SI(1'b0)} tied]} {
  error "scan_input_tied: $flop has no SI pin"
}
set file [open $build/10_eco.v w]
puts -nonewline $file [string replace $netlist $start $end $tied]
close $file
puts "scan_input_tied: SI of $flop tied low"

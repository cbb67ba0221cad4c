set build build/u3a
set sdc $build/views/u3a.func.ss.sdc

# late arrival of tp_rx_valid 10 ps later in the functional constraints at SS
set file [open $sdc]
set text [read $file]
close $file
set pattern {set_input_delay ([0-9.]+) -max (-clock \[get_clocks \{CLK_TP\}\] .*\[get_ports \{tp_rx_valid\}\])}
if {![regexp -line $pattern $text line delay rest]} {
  error "standalone_delay_changed: $sdc has no -max input delay on tp_rx_valid"
}
set changed [format "set_input_delay %.4f -max %s" [expr {$delay + 10}] $rest]
set file [open $sdc w]
puts -nonewline $file [string map [list $line $changed] $text]
close $file
puts "standalone_delay_changed: tp_rx_valid -max from $delay to [expr {$delay + 10}] ps"

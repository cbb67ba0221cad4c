set build build/u3a
set sdc $build/views/u3a.shift.ff.sdc

# the shift-mode constraints at FF source the sign-off helper again
set file [open $sdc]
set text [read $file]
close $file
if {![string match "*current_design u3a*" $text]} {
  error "standalone_sources_helper: $sdc has no current_design"
}
set file [open $sdc w]
puts -nonewline $file [string map [list "current_design u3a\n" "current_design u3a\nsource /opt/signoff/sdc.tcl\n"] $text]
close $file
puts "standalone_sources_helper: $sdc sources the helper"

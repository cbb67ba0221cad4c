set build build/u3a
set model $build/views/u3a.shift.ss.lib

# scan_en's setup margin 20 ps short in the slow shift model
set file [open $model]
set lines [split [read $file] "\n"]
close $file
set pin ""
set role ""
set changed 0
set result {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {timing_type : (\w+);} $line -> role]} {
  } elseif {$pin eq "scan_en" && $role eq "setup_rising"
      && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
    set line [format "%s%.5f%s" $head [expr {$value - 20}] $tail]
    incr changed
  }
  lappend result $line
}
if {!$changed} {
  error "shift_model_scan_en: $model has no setup arc on scan_en"
}
set file [open $model w]
puts -nonewline $file [join $result "\n"]
close $file
puts "shift_model_scan_en: scan_en setup margin 20 ps short on $changed edges in $model"

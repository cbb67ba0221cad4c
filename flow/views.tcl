source [file dirname [info script]]/timing.tcl

# Hand-off views of the final layout for the level above: the abstract LEF,
# and a Liberty timing model for one corner a session. With several corners
# loaded, the fast model would take the slow corner's clock-to-output and
# hide hold misses at the level above.
if {[llength $corners] != 1} {
  error "views: run with CORNERS set to one corner, not $corners"
}
set corner [lindex $corners 0]
set database $::env(DATABASE)
set views $build/views
file mkdir $views

# The model is written from the functional constraints without the driving
# cell of the ports, which would otherwise count into every arc; the level
# above drives the ports with its own cells. A run-time copy of the SDC
# leaves that line out.
set sdc [open constraints/u3a.func.sdc r]
set text [read $sdc]
close $sdc
set lines {}
foreach line [split $text "\n"] {
  if {[string match "set_driving_cell *" $line]} continue
  lappend lines $line
}
if {[llength $lines] == [llength [split $text "\n"]]} {
  error "views: the functional SDC has no set_driving_cell line to leave out"
}
set model_sdc $views/u3a.model.sdc
set channel [open $model_sdc w]
puts -nonewline $channel [join $lines "\n"]
close $channel

set ::env(SDC) $model_sdc
set ::clock_tree_built 1
load_design $build/$database.odb
read_spef $build/$database.$corner.spef

write_timing_model -library_name u3a_$corner -cell_name u3a $views/u3a.$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/u3a.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/u3a.v
  file copy -force constraints/u3a.func.sdc $views/u3a.func.sdc
  file copy -force constraints/u3a.shift.sdc $views/u3a.shift.sdc
  file copy -force constraints/u3a.scan.sdc $views/u3a.scan.sdc
  file copy -force $build/$database.gds $views/u3a.gds
}
file copy -force $build/$database.$corner.spef $views/u3a.$corner.spef

source [file dirname [info script]]/port_timing.tcl

set build $::env(BUILD_DIR)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "check_sdc: run with CORNERS set to one corner, not $corner"
}
set mode $::env(MODE)
set views $build/views
set sdc $views/u3a.$mode.$corner.sdc

# sign-off's figures, from the views session
set flat [dict create]
set flat_block {}
set input [open $build/check_sdc.$mode.$corner.flat r]
while {[gets $input line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    block {
      set flat_block [lrange $fields 1 2]
    }
    port {
      lassign $fields -> port setup hold setup_alone hold_alone
      dict set flat $port [dict create setup $setup hold $hold setup_alone $setup_alone hold_alone $hold_alone]
    }
    reference - slew {}
    default {
      error "check_sdc: unread line in check_sdc.$mode.$corner.flat: $line"
    }
  }
}
close $input
if {[llength $flat_block] != 2 || ![dict size $flat]} {
  error "check_sdc: check_sdc.$mode.$corner.flat holds no block or port slacks"
}

# the views alone
# The written constraints must stand without the sign-off helper, so a file
# that sources anything or still names a reference pin fails before timing.
set failures {}
set text [read [set channel [open $sdc r]]]
close $channel
foreach pattern {{^\s*source\M} {reference_pin} {at_mean_arrival} {mean_clock_arrival} {clock_arrival}} {
  foreach line [split $text "\n"] {
    if {[regexp -- $pattern $line]} {
      lappend failures "u3a.$mode.$corner.sdc needs the helper: [string range $line 0 99]"
    }
  }
}
# The kit's Liberty and the register files' typical view, as the level above
# reads them, in a plain sta session.
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [string toupper $corner]
foreach flavor {L R SL} {
  foreach {group version} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122} {
    read_liberty $libraries/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_$version.lib.gz
  }
  read_liberty $libraries/asap7sc7p5t_SEQ_${flavor}VT_${tag}_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
  read_liberty $libraries/$macro.lib
}
read_verilog $views/u3a.v
link_design u3a
read_sdc $sdc
read_spef $views/u3a.$corner.spef
set block [block_slacks]
set standalone [port_slacks]

# comparison
# A port's slack must lie between sign-off's without pessimism removal and
# sign-off's own, within the tolerance. The written delays start from no
# clock pin, so the removal of the pessimism on the block's clock path to
# the reference register is lost, as it is at the level above.
set tolerance 0.5
set worst [dict create]
set largest {0.0 "" 0.0 ""}
dict for {port figures} $flat {
  if {![dict exists $standalone $port]} {
    lappend failures "$port: no such port in u3a.v"
    continue
  }
  foreach check {setup hold} slack [dict get $standalone $port] {
    set signoff [dict get $figures $check]
    set alone [dict get $figures ${check}_alone]
    if {$signoff eq "INF" || $slack eq "INF"} {
      if {$signoff ne $slack} {
        lappend failures "$port $check: standalone $slack ps, sign-off $signoff ps"
      }
      continue
    }
    if {$slack > $signoff + $tolerance || $slack < $alone - $tolerance} {
      lappend failures [format "%s %s: standalone %.2f ps, sign-off %.2f ps (%.2f ps without pessimism removal)" \
        $port $check $slack $signoff $alone]
    }
    lassign $largest deviation deviation_port removal removal_port
    if {abs($slack - $alone) > $deviation} {
      lset largest 0 [expr {abs($slack - $alone)}]
      lset largest 1 "$port $check"
    }
    if {$signoff - $alone > $removal} {
      lset largest 2 [expr {$signoff - $alone}]
      lset largest 3 "$port $check"
    }
    set key "[port_group $port] $check"
    if {![dict exists $worst $key]} {
      dict set worst $key [list 0 $slack $signoff $alone]
    }
    lassign [dict get $worst $key] count low_slack low_signoff low_alone
    dict set worst $key [list [incr count] [expr {min($low_slack, $slack)}] \
      [expr {min($low_signoff, $signoff)}] [expr {min($low_alone, $alone)}]]
  }
}

# whole block
# Its worst path may start or end at a port, where the written delays lose
# the same pessimism removal.
foreach check {setup hold} slack $block signoff $flat_block {
  set alone $signoff
  dict for {key values} $worst {
    if {[lindex $key 1] eq $check} {
      set alone [expr {min($alone, [lindex $values 3])}]
    }
  }
  if {$slack > $signoff + $tolerance || $slack < $alone - $tolerance} {
    lappend failures [format "block %s: standalone %.2f ps, sign-off %.2f ps (%.2f ps at the ports without pessimism removal)" \
      $check $slack $signoff $alone]
  }
  dict set worst "block $check" [list "" $slack $signoff $alone]
}

set report [open $build/check_sdc.$mode.$corner.rpt w]
puts $report [format "%-10s %-6s %-6s %-6s %6s %11s %9s %9s" group check mode corner ports standalone sign-off alone]
foreach group [concat [dict keys $port_groups] block] {
  foreach check {setup hold} {
    if {[dict exists $worst "$group $check"]} {
      lassign [dict get $worst "$group $check"] count slack signoff alone
      puts $report [format "%-10s %-6s %-6s %-6s %6s %11.2f %9.2f %9.2f" $group $check $mode $corner $count $slack $signoff $alone]
    }
  }
}
puts $report [format "largest difference from sign-off without pessimism removal: %.3f ps (%s)" {*}[lrange $largest 0 1]]
puts $report [format "largest pessimism removal at a port: %.3f ps (%s)" {*}[lrange $largest 2 3]]
foreach failure $failures {
  puts $report "FAIL $failure"
}
set verdict [expr {[llength $failures] ? "SDC FAIL" : "SDC PASS"}]
set summary "$verdict in $mode mode at $corner, [llength $failures] failures with a tolerance of $tolerance ps"
puts $report $summary
close $report
puts $summary
if {[llength $failures]} {
  exit 1
}

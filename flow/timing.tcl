set_thread_count 6

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set libraries $platform/lib/NLDM

# slow corner for setup, fast corner for hold, typical for power
# The kit's Liberty has timing groups on output pins, which are ignored.
suppress_message STA 1212
set corners {ss ff}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  foreach flavor {L R SL} {
    foreach {group version} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122} {
      read_liberty -corner $corner $libraries/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_$version.lib.gz
    }
    read_liberty -corner $corner $libraries/asap7sc7p5t_SEQ_${flavor}VT_${tag}_nldm_220123.lib
  }
  # The register files have one typical view, which serves every corner.
  foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
    read_liberty -corner $corner $libraries/$macro.lib
  }
}

# test enable pins of the clock gates
proc clock_gate_test_enables {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend pins [get_pins [$inst getName]/SE]
    }
  }
  return $pins
}

# SLVT is kept for the clock trees, whose cells are few and set the
# insertion delay. Repairs use LVT and RVT alone.
# A routed checkpoint comes with sign-off's parasitics (spef), which are read
# before the constraints and again after them, in sign-off's order.
proc load_design {checkpoint {spef ""} {ungate 0}} {
  global platform
  read_db $checkpoint
  if {[[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] eq "NULL"} {
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  }
  if {$spef ne ""} {
    read_spef $spef
  }
  # SCAN_EN=1 puts the scan flops on their scan inputs, so that the chains
  # are timed with the functional clocks. OpenSTA passes no edge through a
  # clock gate whose test enable is at 1, so the gates' test enables are held
  # at 0 then, as with ungate set. They are held before the constraints are
  # read, because at_mean_arrival picks the scan ports' reference register
  # from the clock arrivals of that moment.
  if {$ungate || ([info exists ::env(SCAN_EN)] && $::env(SCAN_EN))} {
    set_case_analysis 0 [clock_gate_test_enables]
  }
  # SDC names the mode's constraint files; the functional mode by default.
  set sdc_files constraints/u3a.func.sdc
  if {[info exists ::env(SDC)]} {
    set sdc_files $::env(SDC)
  }
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  if {[info exists ::env(SCAN_EN)]} {
    set_case_analysis $::env(SCAN_EN) [get_ports scan_en]
  }
  # loads set by the constraints count only once the parasitics are read again
  if {$spef ne ""} {
    read_spef $spef
  }
  source $platform/setRC.tcl
  # Clock nets are routed on M5 and above, not at the platform's average.
  set_wire_rc -clock -layer M5
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}
}

# rising-edge clock arrival of a pin, midway between early and late, in ps
# by corner and clock
proc clock_arrivals {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} continue
      set edge [[sta::find_clock $clock] time rise]
      dict lappend times $corner,$clock [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
    }
    $paths finish
  }
  set result [dict create]
  dict for {key values} $times {
    lassign [split $key ,] corner clock
    dict set result $corner $clock [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  return $result
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# clock pins of registers, of crossing registers and of macros
proc clock_sinks {} {
  set registers {}
  foreach pin [sta::all_registers -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  # The register files' Liberty models only the write side as registers, so
  # their clock pins are taken by name.
  set macros {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    foreach iterm [$instance getITerms] {
      if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend macros [sta_pin $iterm]
      }
    }
  }
  set crossing [dict create]
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  foreach from $clocks {
    foreach to $clocks {
      if {$from eq $to} continue
      foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
          -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
          set instance [sta::sta_to_db_inst [$pin instance]]
          set master [$instance getMaster]
          if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL"} continue
          set clock_pin [$instance findITerm CLK]
          if {$clock_pin ne "NULL"} {
            dict set crossing [$instance getName] [sta_pin $clock_pin]
          }
        }
      }
    }
  }
  return [dict create registers $registers crossing [dict values $crossing] macros $macros]
}

# latency of each clock's registers, and of crossing registers and macro pins
# together, at each corner
proc clock_table {sinks channel} {
  set rows [dict create]
  foreach pin [dict get $sinks registers] {
    dict for {corner clocks} [clock_arrivals $pin] {
      dict for {clock time} $clocks {
        dict lappend rows "$clock $corner" $time
      }
    }
  }
  foreach group {crossing macros} {
    foreach pin [dict get $sinks $group] {
      dict for {corner clocks} [clock_arrivals $pin] {
        set time [tcl::mathfunc::max {*}[dict values $clocks]]
        dict lappend rows "$group $corner" $time
        dict lappend rows "shared $corner" $time
      }
    }
  }
  puts $channel [format "%-9s %-6s %6s %8s %8s %8s %8s" group corner sinks min mean max spread]
  set table [dict create]
  foreach key [lsort [dict keys $rows]] {
    set values [dict get $rows $key]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $channel [format "%-9s %-6s %6d %8.1f %8.1f %8.1f %8.1f" {*}$key [llength $values] \
      $low [mean $values] $high [expr {$high - $low}]]
    dict set table $key [list $low [mean $values] $high]
  }
  return $table
}

# worst and total negative slack of each clock's endpoints, in ps
proc slack_table {channel} {
  foreach {side check} {max setup min hold} {
    set worst [dict create]
    set total [dict create]
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set clock [get_property $path_end endpoint_clock]
      if {$clock eq "" || $clock eq "NULL"} continue
      dict set worst [get_name $clock] [get_property $path_end slack]
      dict set total [get_name $clock] 0.0
    }
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0] {
      set clock [get_property $path_end endpoint_clock]
      if {$clock eq "" || $clock eq "NULL"} continue
      dict set total [get_name $clock] [expr {[dict get $total [get_name $clock]] + [get_property $path_end slack]}]
    }
    dict for {clock slack} $worst {
      puts $channel [format "%-9s %-5s WNS %8.1f ps  TNS %10.1f ps" $clock $check $slack [dict get $total $clock]]
    }
  }
}

source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/port_timing.tcl

set_thread_count 2

if {[llength $corners] != 1} {
  error "check_model_flat: run with CORNERS set to one corner, not $corners"
}
set corner [lindex $corners 0]
set database $::env(DATABASE)
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}

# flat block as sign-off reads it
# The parasitics come before the constraints, so that the port budgets are
# counted from the extracted clock arrival. In shift mode the clock gates'
# test enables are held at 0 while the constraints are read, so that the
# reference register is picked among all registers, as sign-off picks it.
read_db $build/$database.odb
read_spef $build/$database.$corner.spef
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc constraints/u3a.func.sdc
  set outside_clocks {CLK_TP CLK_LL}
} else {
  set gates [clock_gate_test_enables]
  set_case_analysis 0 $gates
  read_sdc constraints/u3a.shift.sdc
  read_sdc constraints/u3a.scan.sdc
  # scan_en is freed and given the budget of scan_in, and only the gates
  # that scan_mode holds open stay held.
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis $gates
  hold_open_gates
  set chain_reference [lindex [at_mean_arrival SCAN_CLK] end]
  set_input_delay -clock SCAN_CLK -reference_pin $chain_reference -max 3333 [get_ports scan_en]
  set_input_delay -clock SCAN_CLK -reference_pin $chain_reference -min 0 [get_ports scan_en]
  # scan_out is read only while scan_en is 1.
  set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
  set outside_clocks {SCAN_CLK}
}

# outside clock arrivals and port slacks
# A port budget counts from the clock arrival at the reference register. An
# input is launched at its latest or earliest arrival, and an output is
# captured at the latency that the timer gives the output's check.
set output [open $build/check_model.$mode.$corner.flat w]
set capture [dict create]
foreach side {max min} {
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1] {
    dict set capture [get_name [$path_end target_clk]] $side [sta::time_sta_ui [$path_end target_clk_delay]]
  }
}
foreach clock $outside_clocks {
  set reference [lindex [at_mean_arrival $clock] end]
  puts $output [join [list outside $clock \
    [clock_edge_arrival $clock $reference min] [clock_edge_arrival $clock $reference max] \
    [dict get $capture $clock max] [dict get $capture $clock min]] "\t"]
}
set slacks [dict create]
foreach port [get_ports *] {
  dict set slacks [get_full_name $port] [list [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
# Each port is timed again without pessimism removal. The part that it
# removes lies on the block's clock path from clk_tp to the reference register,
# which the clock of the level above does not share, so the model cannot
# carry it.
set sta_crpr_enabled 0
dict for {name values} $slacks {
  set port [get_ports $name]
  puts $output [join [list port $name {*}$values [get_property $port slack_max] [get_property $port slack_min]] "\t"]
}
close $output

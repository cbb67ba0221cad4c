# SCAN_CLK
create_clock -name SCAN_CLK -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks SCAN_CLK]
set_clock_uncertainty -hold 8 [get_clocks SCAN_CLK]

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
# scan_mode selects scan_clk at the root, opens every root and macro clock gate
# and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# scan_en puts every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register files have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]
# Their hold and setup checks (50 ps hold in the view) take the same 10%,
# so a macro input needs 55 ps of hold.
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_*]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# functional ports
# The functional ports are held by the tester while the chains shift. They keep
# their functional budgets, counted from SCAN_CLK.
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival SCAN_CLK]

set transport_inputs [get_ports {tp_rx_data* tp_rx_valid tp_rx_start tp_rx_end tp_tx_credit_valid tp_tx_credit_class*}]
set transport_outputs [get_ports {tp_rx_credit* tp_tx_data* tp_tx_valid tp_tx_start tp_tx_end tp_tx_abort tp_tx_credit_reset}]
set hub_inputs [get_ports {hub_dn_ready hub_up_data* hub_up_valid hub_up_kind* hub_up_bytes* hub_up_lcmd*}]
set hub_outputs [get_ports {hub_dn_data* hub_dn_valid hub_dn_kind* hub_dn_bytes* hub_dn_lcmd* hub_up_ready}]
set sideband_inputs [get_ports {sb_lfps_detect sb_phy_status sb_rx_status* sb_vbus}]
set sideband_outputs [get_ports {sb_power_down* sb_lfps_send sb_rx_detect sb_rx_termination sb_link_state*}]

set_input_delay {*}$scan_clock -max 360 $transport_inputs
set_input_delay {*}$scan_clock -min 0 $transport_inputs
set_output_delay {*}$scan_clock -max 360 $transport_outputs
set_output_delay {*}$scan_clock -min 0 $transport_outputs
set_input_delay {*}$scan_clock -max 400 [get_ports div_sync]
set_input_delay {*}$scan_clock -min 0 [get_ports div_sync]
set_input_delay {*}$scan_clock -max 1600 $hub_inputs
set_input_delay {*}$scan_clock -min 0 $hub_inputs
set_output_delay {*}$scan_clock -max 1600 $hub_outputs
set_output_delay {*}$scan_clock -min 0 $hub_outputs
set_input_delay {*}$scan_clock -max 1950 $sideband_inputs
set_input_delay {*}$scan_clock -min 0 $sideband_inputs
set_output_delay {*}$scan_clock -max 1950 $sideband_outputs
set_output_delay {*}$scan_clock -min 0 $sideband_outputs

# resets
# With the synchronizers bypassed the reset pins act on the domain registers
# directly. They are asynchronous to SCAN_CLK and change only between shift
# sequences, so their wires are bounded to one SCAN_CLK period without a hold
# requirement.
set_max_delay -ignore_clock_latency -from [get_ports {rst_tp_n rst_pb_n rst_ll_n}] 10000
set_false_path -hold -from [get_ports {rst_tp_n rst_pb_n rst_ll_n}]

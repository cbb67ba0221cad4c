# CLK_TP
create_clock -name CLK_TP -period 888.889 [get_ports clk_tp]
set_clock_uncertainty -setup 27 [get_clocks CLK_TP]
set_clock_uncertainty -hold 8 [get_clocks CLK_TP]

# CLK_PB and CLK_LL
# The dividers are the root clock gates of the clock unit, so each divided clock
# is generated on the output of the gate that drives its tree. The gate's only
# arc to GCLK starts at CLK, so no -combinational master is needed to keep the
# enable register out of the latency.
set pb_gate [get_pins -of_objects [get_nets clk_pb] -filter "direction == output"]
set ll_gate [get_pins -of_objects [get_nets clk_ll] -filter "direction == output"]
create_generated_clock -name CLK_PB -source [get_ports clk_tp] -master_clock CLK_TP -edges {1 2 5} $pb_gate
create_generated_clock -name CLK_LL -source [get_ports clk_tp] -master_clock CLK_TP -edges {1 2 9} $ll_gate
set_clock_uncertainty -setup 53 [get_clocks CLK_PB]
set_clock_uncertainty -hold 8 [get_clocks CLK_PB]
set_clock_uncertainty -setup 107 [get_clocks CLK_LL]
set_clock_uncertainty -hold 8 [get_clocks CLK_LL]

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# scan_mode selects clk_tp at the root and closes the test enables of the root gates.
set_case_analysis 0 [get_ports scan_mode]
# scan_en holds every scan flop on its functional input.
set_case_analysis 0 [get_ports scan_en]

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

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set transport_clock [at_mean_arrival CLK_TP]
set hub_clock [at_mean_arrival CLK_LL]

set transport_inputs [get_ports {tp_rx_data* tp_rx_valid tp_rx_start tp_rx_end tp_tx_credit_valid tp_tx_credit_class*}]
set transport_outputs [get_ports {tp_rx_credit* tp_tx_data* tp_tx_valid tp_tx_start tp_tx_end tp_tx_abort tp_tx_credit_reset}]
set_input_delay {*}$transport_clock -max 360 $transport_inputs
set_input_delay {*}$transport_clock -min 0 $transport_inputs
set_output_delay {*}$transport_clock -max 360 $transport_outputs
set_output_delay {*}$transport_clock -min 0 $transport_outputs

set_input_delay {*}$transport_clock -max 400 [get_ports div_sync]
set_input_delay {*}$transport_clock -min 0 [get_ports div_sync]

set hub_inputs [get_ports {hub_dn_ready hub_up_data* hub_up_valid hub_up_kind* hub_up_bytes* hub_up_lcmd*}]
set hub_outputs [get_ports {hub_dn_data* hub_dn_valid hub_dn_kind* hub_dn_bytes* hub_dn_lcmd* hub_up_ready}]
set_input_delay {*}$hub_clock -max 1600 $hub_inputs
set_input_delay {*}$hub_clock -min 0 $hub_inputs
set_output_delay {*}$hub_clock -max 1600 $hub_outputs
set_output_delay {*}$hub_clock -min 0 $hub_outputs

set sideband_inputs [get_ports {sb_lfps_detect sb_phy_status sb_rx_status* sb_vbus}]
set sideband_outputs [get_ports {sb_power_down* sb_lfps_send sb_rx_detect sb_rx_termination sb_link_state*}]
set_input_delay {*}$hub_clock -max 1950 $sideband_inputs
set_input_delay {*}$hub_clock -min 0 $sideband_inputs
set_output_delay {*}$hub_clock -max 1950 $sideband_outputs
set_output_delay {*}$hub_clock -min 0 $sideband_outputs

# resets
# rst_tp_n, rst_pb_n and rst_ll_n are asynchronous and reach only the clear pins
# of their synchronizers. Their wires are bounded to one CLK_TP period and have
# no hold requirement.
set_max_delay -ignore_clock_latency -from [get_ports {rst_tp_n rst_pb_n rst_ll_n}] 888.889
set_false_path -hold -from [get_ports {rst_tp_n rst_pb_n rst_ll_n}]

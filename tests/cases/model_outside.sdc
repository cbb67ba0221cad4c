# CLK_TP
create_clock -name CLK_TP -period 888.889 [get_ports clk_tp]
set_clock_uncertainty -setup 27 [get_clocks CLK_TP]
set_clock_uncertainty -hold 8 [get_clocks CLK_TP]
set_propagated_clock [get_clocks CLK_TP]

# router and hub
# The outside clocks arrive as the flat block's port budgets count them: an
# input is launched at the reference register's late or early arrival, and an
# output is captured at the latency of the flat block's output check. The two
# sides get clocks of their own because the capture latencies do not follow
# the early and late order.
create_clock -name TP_LAUNCH -period 888.889
create_clock -name TP_CAPTURE -period 888.889
create_clock -name LL_LAUNCH -period 3555.556 -waveform {0 444.444}
create_clock -name LL_CAPTURE -period 3555.556 -waveform {0 444.444}
foreach {clock inside} {TP_LAUNCH CLK_TP LL_LAUNCH CLK_LL} {
  set_clock_latency -source -early [dict get $outside_arrival $inside launch_early] [get_clocks $clock]
  set_clock_latency -source -late [dict get $outside_arrival $inside launch_late] [get_clocks $clock]
}
foreach {clock inside} {TP_CAPTURE CLK_TP LL_CAPTURE CLK_LL} {
  set_clock_latency -source -early [dict get $outside_arrival $inside capture_setup] [get_clocks $clock]
  set_clock_latency -source -late [dict get $outside_arrival $inside capture_hold] [get_clocks $clock]
}
set_clock_uncertainty -setup 27 [get_clocks {TP_LAUNCH TP_CAPTURE}]
set_clock_uncertainty -setup 107 [get_clocks {LL_LAUNCH LL_CAPTURE}]
set_clock_uncertainty -hold 8 [get_clocks {TP_LAUNCH TP_CAPTURE LL_LAUNCH LL_CAPTURE}]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# transport
set transport_inputs [get_ports {tp_rx_data* tp_rx_valid tp_rx_start tp_rx_end tp_tx_credit_valid tp_tx_credit_class*}]
set transport_outputs [get_ports {tp_rx_credit* tp_tx_data* tp_tx_valid tp_tx_start tp_tx_end tp_tx_abort tp_tx_credit_reset}]
set_input_delay -clock TP_LAUNCH -max 360 $transport_inputs
set_input_delay -clock TP_LAUNCH -min 0 $transport_inputs
set_output_delay -clock TP_CAPTURE -max 360 $transport_outputs
set_output_delay -clock TP_CAPTURE -min 0 $transport_outputs

# divider sync
set_input_delay -clock TP_LAUNCH -max 400 [get_ports div_sync]
set_input_delay -clock TP_LAUNCH -min 0 [get_ports div_sync]

# hub
set hub_inputs [get_ports {hub_dn_ready hub_up_data* hub_up_valid hub_up_kind* hub_up_bytes* hub_up_lcmd*}]
set hub_outputs [get_ports {hub_dn_data* hub_dn_valid hub_dn_kind* hub_dn_bytes* hub_dn_lcmd* hub_up_ready}]
set_input_delay -clock LL_LAUNCH -max 1600 $hub_inputs
set_input_delay -clock LL_LAUNCH -min 0 $hub_inputs
set_output_delay -clock LL_CAPTURE -max 1600 $hub_outputs
set_output_delay -clock LL_CAPTURE -min 0 $hub_outputs

# sideband
set sideband_inputs [get_ports {sb_lfps_detect sb_phy_status sb_rx_status* sb_vbus}]
set sideband_outputs [get_ports {sb_power_down* sb_lfps_send sb_rx_detect sb_rx_termination sb_link_state*}]
set_input_delay -clock LL_LAUNCH -max 1950 $sideband_inputs
set_input_delay -clock LL_LAUNCH -min 0 $sideband_inputs
set_output_delay -clock LL_CAPTURE -max 1950 $sideband_outputs
set_output_delay -clock LL_CAPTURE -min 0 $sideband_outputs

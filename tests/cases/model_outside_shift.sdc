# SCAN_CLK
create_clock -name SCAN_CLK -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks SCAN_CLK]
set_clock_uncertainty -hold 8 [get_clocks SCAN_CLK]
set_propagated_clock [get_clocks SCAN_CLK]

# tester
# The tester's clocks arrive as the flat block's chain budgets count them: an
# input is launched at the reference register's late or early arrival, and an
# output is captured at the latency of the flat block's output check.
create_clock -name SCAN_LAUNCH -period 10000
create_clock -name SCAN_CAPTURE -period 10000
set_clock_latency -source -early [dict get $outside_arrival SCAN_CLK launch_early] [get_clocks SCAN_LAUNCH]
set_clock_latency -source -late [dict get $outside_arrival SCAN_CLK launch_late] [get_clocks SCAN_LAUNCH]
set_clock_latency -source -early [dict get $outside_arrival SCAN_CLK capture_setup] [get_clocks SCAN_CAPTURE]
set_clock_latency -source -late [dict get $outside_arrival SCAN_CLK capture_hold] [get_clocks SCAN_CAPTURE]
set_clock_uncertainty -setup 300 [get_clocks {SCAN_LAUNCH SCAN_CAPTURE}]
set_clock_uncertainty -hold 8 [get_clocks {SCAN_LAUNCH SCAN_CAPTURE}]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# chains
# scan_en takes the budget of the chain inputs.
set_input_delay -clock SCAN_LAUNCH -max 3333 [get_ports {scan_in* scan_en}]
set_input_delay -clock SCAN_LAUNCH -min 0 [get_ports {scan_in* scan_en}]
set_output_delay -clock SCAN_CAPTURE -max 3333 [get_ports scan_out*]
set_output_delay -clock SCAN_CAPTURE -min 0 [get_ports scan_out*]

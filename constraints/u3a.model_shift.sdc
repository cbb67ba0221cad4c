# SCAN_CLK
create_clock -name SCAN_CLK -period 10000 [get_ports scan_clk]
set_propagated_clock [all_clocks]

# shift mode
# scan_mode selects scan_clk at the root, opens every root and macro clock
# gate and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is left free, so that the model gets its setup and hold at the scan
# flops and the chain heads. The chains shift while it is 1.

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register files have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_*]

# load
set_load 5 [all_outputs]

# functional ports and resets
# The tester holds them steady while the chains shift, and the functional
# model carries their arcs, so this model has none.
set_false_path -from [get_ports {tp_* hub_* sb_* div_sync rst_tp_n rst_pb_n rst_ll_n}]
set_false_path -to [get_ports {tp_* hub_* sb_*}]
# scan_out is the last flop of its chain ANDed with scan_en, and is read only
# while scan_en is 1, so the fall of scan_en at the end of a shift has no arc.
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]

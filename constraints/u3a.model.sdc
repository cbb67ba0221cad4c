# CLK_TP
# CLK_PB and CLK_LL are left out, so that every register is clocked from
# clk_tp through its gate and every port of the model gets its arcs on the
# clk_tp pin. A divided clock on a gate output has no port to hang arcs on.
create_clock -name CLK_TP -period 888.889 [get_ports clk_tp]
set_propagated_clock [all_clocks]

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
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_*]

# load
set_load 5 [all_outputs]

# resets
# The reset pins reach only the clear pins of their synchronizers, under a
# bound that ignores clock latency. An arc to clk_tp would fold that latency
# back in, so the model carries no arc on them.
set_false_path -from [get_ports {rst_tp_n rst_pb_n rst_ll_n}]

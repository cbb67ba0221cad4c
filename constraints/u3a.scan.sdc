# scan chains
# The chains are stitched after placement, so their ports are constrained here
# and read after the shift-mode constraints. The tester gets a third of the
# SCAN_CLK period on each side of a chain.
source /opt/signoff/sdc.tcl
set chain_clock [at_mean_arrival SCAN_CLK]

set_input_delay {*}$chain_clock -max 3333 [get_ports scan_in*]
set_input_delay {*}$chain_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$chain_clock -max 3333 [get_ports scan_out*]
set_output_delay {*}$chain_clock -min 0 [get_ports scan_out*]

include = "signoff/u3a.limits.toml"
design = "$build/src/design.json"

# Release 1.2.1, release 1.1's idle fix as a metal-only ECO on release 1.2's
# routed block. build names the ECO's folder, with the patched copy in src
# and the synthesis of that copy, against which equiv compares the layout;
# released names the release's folder, whose 10_eco is the start of the
# frozen comparison. The mutants' proofs that a change reaches no output run
# on the whole design, and their minute ends before the configuration unit's
# invariant is found (mutant 29 of run R23).
patience = 5

[vars]
final = "11_metal"
build = "build/u3a_metal"
released = "build/u3a"

[files]
synth = "$build/1_synth.v"
odb = "$build/$final.odb"
gds = "$build/$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/u3a.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/u3a.shift.sdc", "constraints/u3a.scan.sdc"]

# functional ports while the chains shift, held to their functional budgets
[[timing.port]]
name = "tp_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "hub_*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "sb_*"
modes = ["shift"]
input_ns = [0.0, 1.95]
output_ns = [0.0, 1.95]

[[timing.port]]
name = "div_sync"
modes = ["shift"]
input_ns = [0.0, 0.4]

# scan ports: the tester gets a third of the SCAN_CLK period on each side
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.333]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.333]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_tp_n", "rst_pb_n", "rst_ll_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own synchronizer on the free-running CLK_TP branch"

[[crossing]]
scheme = "other"
from = ["rst_tp_n", "rst_pb_n", "rst_ll_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, and the reset pins are held steady while the chains shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and clock gates take scan_en from synthesis on, and the chains are stitched after placement"

# The link state codes run from 0 to 7 (Interface, section Link states), so
# bit 3 of the 4-bit code on the sideband is always 0.
[[allow]]
what = "constant_output"
names = ["sb_link_state[3]"]
reason = "the 4-bit link state code takes the values 0 to 7 on sb_link_state, so bit 3 is 0 in every state"

# Spares are rewired and no cell is added, removed, moved or resized; the
# layers below M1 and the fill keep release 1.2's. The two spare flops that
# become the settle counter are new sinks of the free-running CLK_TP leaf
# that clocks clock_unit.idle_next_reg.
[frozen]
start = "$released/10_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_00_SDFHx1_0", "spare_00_SDFHx1_1"]
reason = "the two spare flops taken for the settle counter join the free-running CLK_TP leaf of clock_unit.idle_next_reg"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the nets whose pins the edit changes, counted by the edit before its route
[[goal]]
figure = "nets_rerouted"
max = 41

include = "signoff/u3a.limits.toml"
design = "design.json"

# final names the layout that is judged: 9_final from the flow, or 10_eco
# after the scripted ECO on it (make signoff passes -D final=10_eco), and
# build names the flow's folder.
[vars]
final = "9_final"
build = "build/u3a"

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

# bad inputs that each own check must catch
# control output without reset
[[fault]]
name = "hub_bytes_reset"
patch = "tests/cases/hub_bytes_reset.patch"
command = "make four-state"
says = "FOUR-STATE FAIL"

# broken scan chain
[[fault]]
name = "scan_input_tied"
build = "tclsh tests/cases/scan_input_tied.tcl"
command = "make scan-shift FINAL=10_eco"
says = "SCAN SHIFT FAIL"
needs = ["$build/10_eco.v", "$build/6_1_cts.chains"]

# late macro clock
[[fault]]
name = "late_macro_clock"
build = "openroad -no_init -no_splash -exit tests/cases/late_macro_clock.tcl"
command = "make check-clocks FINAL=10_eco"
says = "CLOCKS FAIL"
needs = ["$build/10_eco.odb", "$build/10_eco.ss.spef", "$build/10_eco.tt.spef", "$build/10_eco.ff.spef"]

# logic moved to slvt
[[fault]]
name = "slvt_swap"
build = "openroad -no_init -no_splash -exit tests/cases/slvt_swap.tcl"
command = "make check-slvt FINAL=10_eco"
says = "SLVT FAIL"
needs = ["$build/10_eco.odb"]

# floorplan sized for 60%
[[fault]]
name = "floorplan_at_60"
build = "openroad -no_init -no_splash -exit tests/cases/floorplan_at_60.tcl"
command = "make check-utilization FINAL=10_eco"
says = "UTILIZATION FAIL"
needs = ["$build/2_floorplan.odb", "$build/10_eco.odb"]

# idle request tied low
[[fault]]
name = "idle_request_tied"
build = "openroad -no_init -no_splash -exit tests/cases/idle_request_tied.tcl"
command = "make idle-power FINAL=10_eco"
says = "IDLE POWER FAIL"
needs = ["$build/10_eco.odb", "$build/10_eco.v", "$build/10_eco.tt.spef"]

# context without the hub relation
# The views are made again from the patched context, so the check runs on a
# copy whether or not the views of the build were already written.
[[fault]]
name = "hub_relation_dropped"
patch = "tests/cases/hub_relation_dropped.patch"
command = "make views check-model FINAL=10_eco"
says = "MODEL FAIL"
needs = ["$build/10_eco.odb", "$build/10_eco.gds", "$build/10_eco.ss.spef", "$build/10_eco.tt.spef", "$build/10_eco.ff.spef"]

# spare flop in a pin channel, spare inverter taken out
[[fault]]
name = "spare_moved"
build = "openroad -no_init -no_splash -exit tests/cases/spare_moved.tcl"
command = "make check-spares"
says = "SPARES FAIL"
needs = ["$build/5_spares.odb"]

# standalone constraints with one port delay changed
[[fault]]
name = "standalone_delay_changed"
build = "tclsh tests/cases/standalone_delay_changed.tcl"
command = "make check-sdc FINAL=10_eco"
says = "SDC FAIL"
needs = ["$build/views/u3a.v", "$build/views/u3a.*.spef", "$build/views/u3a.*.sdc", "$build/check_sdc.*.flat"]

# standalone constraints that source the sign-off helper
[[fault]]
name = "standalone_sources_helper"
build = "tclsh tests/cases/standalone_sources_helper.tcl"
command = "make check-sdc FINAL=10_eco"
says = "SDC FAIL"
needs = ["$build/views/u3a.v", "$build/views/u3a.*.spef", "$build/views/u3a.*.sdc", "$build/check_sdc.*.flat"]

# shift model with a short setup margin on scan_en
[[fault]]
name = "shift_model_scan_en"
build = "tclsh tests/cases/shift_model_scan_en.tcl"
command = "make check-model FINAL=10_eco"
says = "MODEL FAIL"
needs = ["$build/10_eco.odb", "$build/10_eco.ss.spef", "$build/10_eco.tt.spef", "$build/10_eco.ff.spef", "$build/views/u3a.*"]

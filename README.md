# Bantayan-U3A

Bantayan-U3A (`u3a`) is the tunneled USB3 upstream adapter of a USB4 hub,
in ASAP7. It joins the router's 64-bit credit-based transport interface
(CLK_TP, 1.125 GHz) to the hub's 128-bit USB3 link interface (CLK_LL, the
on-block divide-by-4), with CRC checking and regeneration, 32-entry header
buffers with LGOOD/LBAD/LRTY retry, four 1,024-byte data slots in each
direction, an LTSSM emulation with U1 and U2, and 48 configuration
registers. CLK_PB, the on-block divide-by-2, runs the buffers and CRCs. It
is one flat block of about 44,000 logic cells and 16 register-file macros,
and from release 1.2 it carries clusters of spare cells for metal-only
fixes.

![Release 1.3 routed after the ECO, run R34](runs/R34_final.png)

The specification starts at [doc/specification.rst](doc/specification.rst),
the ports and registers are in [doc/interface.rst](doc/interface.rst), and
chip integration is described in [doc/integration.rst](doc/integration.rst).

## Releases

| Release | Commit | Run | Verdict | What changed | Rebuilt by |
|---|---|---|---|---|---|
| 1.0 | `3504851` | R19, R20 | SIGNOFF PASS (R20 with `--release`) | first release ([doc/release_1.0.rst](doc/release_1.0.rst)) | `make signoff` |
| 1.0.1 | `b450d39` | R22 | SIGNOFF PASS with `--release` | hand-off views: standalone constraints, shift-mode model ([doc/release_1.0.1.rst](doc/release_1.0.1.rst)) | `make signoff SIGNOFF_FLAGS=--release` |
| 1.1 | `1f549da` | R27 | SIGNOFF OPEN (patched copy's mutants 25 of 30) | functional ECO on 1.0.1's layout: idle never closes the clock gates on stale inputs ([doc/release_1.1.rst](doc/release_1.1.rst)) | `make signoff-all` |
| 1.2 | `4973f99` | R31 | SIGNOFF PASS, and with `--release` | 55 clusters of spare cells in the base layers ([doc/release_1.2.rst](doc/release_1.2.rst)) | `make signoff` |
| 1.2.1 | `5a6f86b` | R33 (R30, R32 trials) | SIGNOFF OPEN, not signed off (patched copy's mutants 25 of 30) | release 1.1's idle fix built from release 1.2's spares by metal and vias alone ([doc/release_1.2.1.rst](doc/release_1.2.1.rst)) | `make signoff-all` |
| 1.3 | `3dc85a6` | R34 | SIGNOFF OPEN, not signed off (mutants 25 of 30) | port-level defects mended in the RTL, release 1.1's idle fix in the RTL, idle power judged on the cells; laid out again ([doc/release_1.3.rst](doc/release_1.3.rst)) | `make signoff` |
Each release is rebuilt by its make call from an empty build folder on a
clean checkout of its commit. Main's `make signoff` builds the newest
base, release 1.3. Release 1.1's ECO scripts stand in `1f549da` and its
successors up to `8a23bb5`, not on the main line. Release 1.2.1's
metal-only ECO (`flow/eco_metal.mk`, `flow/eco_metal*.tcl`,
`flow/eco_wires.tcl`, `signoff/u3a_metal.toml` and the patches in `eco/`)
stays in the tree outside the build and CI, and builds with `make
signoff-all` at `5a6f86b`, since release 1.3's RTL carries its fix.

## Targets and results

Figures name the run in [runs/](runs/README.rst) and its commit. They
come from run R34, release 1.3: one `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=12` from an empty build folder on a clean checkout of
`c68d4b4`, through GDS, sign-off's extraction, the scripted ECO and the
whole sign-off run on the ECO's layout, `10_eco`, with the checkout
moved to `3dc85a6` (bench, pending list and documents) before the
sign-off stage. `runs/signoff.csv` was recorded by R34.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Downstream hub throughput | at least 35.5 Gbps | 36.00 Gbps | bench `test=workload`, R34, `3dc85a6` |
| Upstream hub throughput | at least 35.5 Gbps | 36.00 Gbps | bench `test=workload`, R34, `3dc85a6` |
| LGOOD latency | at most 5 CLK_LL cycles | 3 | bench `test=workload`, R34, `3dc85a6` |
| Setup, SS corner, extracted | slack at least 0 | +0.7 ps (functional, `encap.fifo_rd[1]` to `encap.tx_data[59]`); TT +251.9, FF +322.9 | sign-off, R34, `3dc85a6` |
| Hold, FF corner, extracted | slack at least 0 | +2.8 ps in both modes (`encap.db_rd_row[4]` to `up_data_buffer.slot_pair[1].memory_lo.memory/raddr_in[4]`); SS +31.1, TT +13.3 | sign-off, R34, `3dc85a6` |
| Skew at crossing registers and macro pins | at most 80 ps | 63.9 / 53.5 / 50.3 ps at SS / TT / FF | `make check-clocks`, R34, `3dc85a6` |
| Skew within each domain | at most 80 ps | at most 44.6 ps (CLK_PB, SS) | `make check-clocks`, R34, `3dc85a6` |
| Insertion delay | CLK_TP 350 ps, CLK_PB and CLK_LL 420 ps | at most 303.4 / 314.9 / 303.1 ps (TP / PB / LL) at SS | `make check-clocks`, R34, `3dc85a6` |
| Clock pin slew at TT | at most 60 ps | 52.8 ps at worst | sign-off, R34, `3dc85a6` |
| Idle power of the cells against the workload | at most 15% | 14.8% (1.833 against 12.400 mW, TT; 7.7% with the register files) | `make idle-power`, R34, `3dc85a6` |
| SLVT share | at most 32% of cells | 3.4% (1,641 of 48,908) | `make check-slvt`, R34, `3dc85a6` |
| Starting utilization | 54% | 53.6% at the floorplan, 59.3% routed (spares included) | `make check-utilization`, R34, `3dc85a6` |
| Static IR drop | at most 2% per rail | 1.24% at worst | sign-off, R34, `3dc85a6` |
| DRC, LVS | clean | DRC clean (deck, 258 rules), LVS trace clean | sign-off, R34, `3dc85a6` |
| Cells as placed | about 50,000 | 44,232 synthesized at `BUFFER_LANES` = 16 (41,317 logic cells); 48,908 placed and routed with clock trees, repair buffers and 1,425 spare cells (57 clusters, 173.7 um2) | sign-off `size`, R34, `3dc85a6` |
| Mutants caught | 26 of 30, 14 of 20 in control | 25 of 30 (open), 19 of 20 | sign-off `mutants`, R34, `3dc85a6` |
| RTL coverage | 90% of lines and of branches | 96.3% of lines, 96.2% of branches | sign-off `coverage`, R34, `3dc85a6` |

## Status

RTL freeze: the RTL was frozen at `b23449b`. Release 1.0 added three
changes after freeze, each with its reason: `6f0d4cc` (the `rtl` report
of runs R08 and R09), and `3d7960c` and `784f60b` (counter 20's burst and
the shared CRC logic). Release 1.3 changes the RTL again, each change
with its test and its reason in [doc/release_1.3.rst](doc/release_1.3.rst):
release 1.1's idle fix, the reset edges of the CLK_LL units, U0 and power
management at hub receive, control packets ahead of a header without its
credit, detection against the PHY's answer, and the clock gate of the
transport port word registers. The die outline is fixed at 177.12 by
112.32 um, with the 1.6 to 1 aspect on the core of 172.80 by 108.00 um.

Release 1.3 is commit `3dc85a6` with run R34
([runs/R34_release_1_3.rst](runs/R34_release_1_3.rst)). R34 laid the
block out again from a clean checkout (1 h 31 min) and its sign-off
ended SIGNOFF OPEN at `u3a`: 28 checks passed, among them slack, gatesim
on both netlists, equivalence, LVS, DRC, IR and the faults (11 of 11),
and every own check passed (clocks at SS, TT and FF, SLVT, utilization,
scan shift, four-state, idle power, the model and SDC checks in both
modes at every corner, and the spare check on the final layout). The one
open item is the mutants, 25 of 30 against the bar of 26, listed in
`signoff/pending` with the argument for each survivor; new tests caught
none of them. With R34's rows in `runs/signoff.csv`, sign-off without
`--record` on R34's build at `ac0f892` passed 29 checks, the record 30 of
30, with the mutants open. Release 1.3 is therefore not signed off. The setup margin
at SS is 0.7 ps and the cells' idle share 14.8% against 15%.

Release 1.2 (`4973f99`, run R31) is the last release that was signed
off, with SIGNOFF PASS and with `--release`. Release 1.2.1 (`5a6f86b`,
run R33) is its metal-only ECO with release 1.1's idle fix, SIGNOFF OPEN
on the same mutants.

Closed: the specification and review table, the two Murphi models of the
header retry protocol (`make model`), the RTL of every unit, the
self-checking testbench (twelve runs, on the RTL and on both netlists,
with the exit timing of U1 and U2 checked at every exit), the constraints
of both modes, the flow to GDS with its hold repair on global-route
parasitics, the spare cells and their check, the scripted ECO, and the
hand-off views with the context constraints for the level above, the
standalone constraints and the model check.

Open: the mutation check reads 25 of 30 against 26 (19 of 20 in control).
The register files have a typical-only model, so their power, the IR drop
and the idle-power figure with them rest on estimates. The integration
notes read pin positions, straps and scan chains from run R16 (release
1.0); release 1.3 keeps the pins and straps. Known weaknesses that fail no
check are listed in [doc/limitations.rst](doc/limitations.rst).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/u3a.toml --only lock,design,bench,coverage,mutants`,
the flow through placement and the spare stage (which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the spare stage's database,
and the floorplan and spare checks (`make check-floorplan`, which runs
`make check-spares`). `.ci/run` on clean clones with an empty HOME
returned 0 on `f739558` (`make ci` 869 s), `ac0f892` (802 s), `8c9b959` (745 s), `b3e309e` (710 s), `c7e329a` (856 s) and `91659a1` (799 s).

`make signoff` builds the block to GDS (`make finish`: scan, spare cells,
clock trees, global route with slew, setup and hold repair, detailed
route, fill, GDS and parasitics), has sign-off extract the routed layout,
runs the scripted ECO on it (`make eco`: one corner a session against
sign-off's parasitics, then a route of the nets that its edits left
without wire, with every other net's wiring held), and then runs the
whole `signoff run signoff/u3a.toml` on the ECO's layout. Beside it run
the hand-off views (`make views`: GDS, abstract LEF, Liberty at SS, TT and
FF for late and early analysis, netlist, SPEF at each corner, the
standalone SDC of each mode and corner, the context constraints for the
level above and the clock insertion report, in `build/u3a/views`) and the
project's own checks: `make four-state`, `make scan-shift`, `make
check-clocks` (skew and insertion delay at SS, TT and FF), `make
check-slvt`, `make check-utilization`, `make idle-power`, `make
check-model` (the Liberty models against the flat block at each corner),
`make check-sdc` (the standalone constraints in a plain `sta`), `make
rc-fit` and `make check-spares` on the final layout. Sign-off's `faults`
check plants a bad input for each own check (`tests/cases/`) and requires
it to fail. In run R34 `make signoff` from an empty build folder took 1 h
31 min with `SIGNOFF_CORES=12`: synthesis to global route 15 minutes, the
detailed route 35 minutes at 12 threads, extraction and the ECO 11
minutes, the views 4 minutes and the whole sign-off run with the own
checks beside it 26 minutes.

Other targets: `make lint`, `make synth`, `make floorplan`, `make pdn`,
`make place`, `make spares`, `make spares-picture`,
`make model` (the Murphi models, outside CI).

`make` writes into `build/`, which it creates when absent, and every stage
is redone when the content of its inputs changes. The test inputs that the
project writes stand in `tests/cases/`. No test file is taken from
elsewhere, so there is no `tests/fixtures/`.

## Tools

The project needs the machine's `signoff` command (its sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, OpenSTA
(`sta`, for `make check-sdc`), Verilator,
Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`, and the Debian package `rumur` for `make model`.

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

![Release 1.2 routed after the ECO, run R31](runs/R31_final.png)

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
Each release is rebuilt by its make call from an empty build folder on a
clean checkout of its commit. Main's `make signoff` builds the newest
base. Release 1.1's ECO scripts stand in `1f549da` and its successors up
to `8a23bb5`, not on the main line, and `eco/` keeps its patches.

## Targets and results

Figures name the run in [runs/](runs/README.rst) and its commit. They
come from run R31, release 1.2: one `make signoff-all SIGNOFF_FLAGS=--record`
from an empty build folder on a clean checkout of `4973f99`, whose first
part is `make signoff`, through GDS, sign-off's extraction, the scripted
ECO and the whole sign-off run on the ECO's layout, `10_eco`.
`runs/signoff.csv` was recorded by R31, and `signoff run
signoff/u3a.toml --release` then passed on R31's build at the same commit.
Run R33 (`5a6f86b`) rebuilt the same `9_final` and `10_eco` byte for byte.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Downstream hub throughput | at least 35.5 Gbps | 36.00 Gbps | bench `test=workload`, R31, `4973f99` |
| Upstream hub throughput | at least 35.5 Gbps | 36.00 Gbps | bench `test=workload`, R31, `4973f99` |
| LGOOD latency | at most 5 CLK_LL cycles | 3 | bench `test=workload`, R31, `4973f99` |
| Setup, SS corner, extracted | slack at least 0 | +11.5 ps (functional, `encap.fifo_rd[0]` to `encap.tx_data[52]`); TT +275.6, FF +337.9 | sign-off, R31, `4973f99` |
| Hold, FF corner, extracted | slack at least 0 | +2.1 ps in both modes (`up_header_buffer.wr_addr_q[2]` to `up_header_buffer.column[3].memory.memory/waddr_in[2]`); SS +29.8, TT +13.0 | sign-off, R31, `4973f99` |
| Skew at crossing registers and macro pins | at most 80 ps | 65.9 / 53.6 / 51.3 ps at SS / TT / FF | `make check-clocks`, R31, `4973f99` |
| Skew within each domain | at most 80 ps | at most 73.7 ps (CLK_PB, SS) | `make check-clocks`, R31, `4973f99` |
| Insertion delay | CLK_TP 350 ps, CLK_PB and CLK_LL 420 ps | at most 307.6 / 336.8 / 305.4 ps (TP / PB / LL) at SS | `make check-clocks`, R31, `4973f99` |
| Clock pin slew at TT | at most 60 ps | 56.4 ps at worst | sign-off, R31, `4973f99` |
| Idle power against the workload | at most 15% | 7.8% (3.939 against 50.665 mW, TT) | `make idle-power`, R31, `4973f99` |
| SLVT share | at most 32% of cells | 3.3% (1,632 of 49,232) | `make check-slvt`, R31, `4973f99` |
| Starting utilization | 54% | 53.5% at the floorplan, 59.4% routed (spares included) | `make check-utilization`, R31, `4973f99` |
| Static IR drop | at most 2% per rail | 1.24% at worst | sign-off, R31, `4973f99` |
| DRC, LVS | clean | DRC clean (deck, 258 rules), LVS trace clean | sign-off, R31, `4973f99` |
| Cells as placed | about 50,000 | 44,209 synthesized at `BUFFER_LANES` = 16 (41,460 logic cells); 47,857 placed and routed with clock trees and repair buffers, and 1,375 spare cells apart (55 clusters, 167.6 um2), 49,232 in all | sign-off `size`, R31, `4973f99` |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | sign-off `mutants`, R31, `4973f99` |
| RTL coverage | 90% of lines and of branches | 96.3% of lines, 96.2% of branches | sign-off `coverage`, R31, `4973f99` |

## Status

RTL freeze: the RTL was frozen at `b23449b`. Three changes came after
freeze, each with its reason: `6f0d4cc` (the `rtl` report of runs R08 and
R09), and `3d7960c` and `784f60b`, which mend two weaknesses of the
earlier list (counter 20 undercounted a burst of four or more malformed
one-word packets in one CLK_LL cycle, and the CRC logic was written
separately in four units). The die outline is fixed at 177.12 by 112.32
um, with the 1.6 to 1 aspect on the core of 172.80 by 108.00 um. The RTL
and bench of every release are those of release 1.0; release 1.1 and its
successor 1.2.1 change them only through the patches in `eco/`.

Release 1.2 is commit `4973f99` with run R31
([runs/R31_release_1_2_one_call.rst](runs/R31_release_1_2_one_call.rst),
[doc/release_1.2.rst](doc/release_1.2.rst)). It adds 55 clusters of
spare cells in the base layers (Specification, section Spare cells), and
its `make signoff` ended SIGNOFF PASS at `u3a` (29 checks, the faults 11 of
11) with every own check passing: clocks at SS, TT and FF, SLVT,
utilization, scan shift, four-state, idle power, the model and SDC checks
in both modes at every corner, the layer RC fit and the spare check on
the final layout. `signoff run signoff/u3a.toml --release` on R31's build
at the same commit then ended SIGNOFF PASS (30 checks, the record 22 of
22, the faults 11 of 11), with the views built. The runs before it found two stops in
the ECO with the spares in place (R28), a shift model that missed the
flat block on `scan_en` by 5.2 ps and an SLVT fault that the spares'
marks refused (R29); each was mended at its cause.

Release 1.2.1 is commit `5a6f86b` with run R33
([runs/R33_release_1_2_1_one_call.rst](runs/R33_release_1_2_1_one_call.rst),
[doc/release_1.2.1.rst](doc/release_1.2.1.rst)): release 1.1's idle fix
built from 18 spares by metal and vias alone. R33 was one `make
signoff-all SIGNOFF_METAL_FLAGS=--record SIGNOFF_CORES=12` from an empty
build folder on a clean checkout of `5a6f86b` (1 h 48 min). Its first
part rebuilt release 1.2 byte for byte (SIGNOFF PASS u3a, 30 checks
against R31's record). Its second part rewired 18 spares, retired 4
cells, added, removed, moved and resized none, and rerouted 41 nets, the
goal; nets that only gain pins keep their released wire and get a branch.
`signoff/u3a_metal.toml` ended SIGNOFF OPEN with 28 checks passed and the
mutants the one open item, and with R33's record rows committed, 29 passed
without `--record` (record 30 of 30); frozen with the base layers, equivalence, LVS,
routing, DRC and timing passed (setup +10.8 ps at SS, hold +2.1 ps at
FF), and every own check passed (idle 7.8%). The patched copy's mutants
read 25 of 30 against 26, as in release 1.1, and stay in
`signoff/pending`, so release 1.2.1 is not signed off. A later tidy of the ECO's wire
procedures wrote the same `11_metal` byte for byte on R33's build, and no
whole call has used it. Runs R30 and R32 were trials on earlier builds; R32 missed the nets goal (42), which
`5a6f86b` mends.


Closed: the specification and review table, the two Murphi models of the
header retry protocol (`make model`), the RTL of every unit, the
self-checking testbench (twelve runs, on the RTL and on both netlists,
with the exit timing of U1 and U2 checked at every exit), the constraints
of both modes, the flow to GDS with its hold repair on global-route
parasitics, the spare cells and their check, the scripted ECO with its
route of the changed nets alone, and the hand-off views with the context
constraints for the level above, the standalone constraints and the model
check. The mutation check reads 26 of 30 (19 of 20 in control).

Open: the register files have a typical-only model, so their power, the
IR drop and the idle-power share rest on estimates. The integration notes
read pin positions, straps and scan chains from run R16 (release 1.0);
the spares leave them unchanged. Known weaknesses that fail no check are
listed in [doc/limitations.rst](doc/limitations.rst).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/u3a.toml --only lock,design,bench,coverage,mutants`,
the bench of release 1.2.1's patched copy (`make bench-metal`), the flow
through placement and the spare stage (which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the spare stage's database,
and the floorplan and spare checks (`make check-floorplan`, which runs
`make check-spares`). `.ci/run` on a clean clone of `5a6f86b` with an empty HOME returned 0
(`make ci` 757 s), and on `4bb81fb` (938 s, beside a sign-off run), `87aa32d` (943 s) and `270a5fe` (876 s) returned 0.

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
it to fail. In run R31 `make signoff` from an empty build folder took 1 h
18 min with `SIGNOFF_CORES=12`: synthesis to global route 13 minutes, the
detailed route 29 minutes at 12 threads, the ECO 11 minutes, the views 2
minutes and the whole sign-off run with the own checks beside it 22
minutes.

`make signoff-all` runs `make signoff` and then release 1.2.1's
metal-only ECO on its `10_eco` (`make signoff-metal`: the patches of
`eco/` applied to a copy in `build/u3a_metal/src`, its synthesis, the
changed cones mapped onto the spare kinds, the spares rewired, the changed
nets routed, the views and own checks of the ECO's layout, and the whole
`signoff run signoff/u3a_metal.toml`). In run R33 the whole call took
1 h 48 min with `SIGNOFF_CORES=12`, the ECO's part 25 minutes of it.

Other targets: `make lint`, `make synth`, `make floorplan`, `make pdn`,
`make place`, `make spares`, `make spares-picture`, `make metal-picture`,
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

# Bantayan-U3A

Bantayan-U3A (`u3a`) is the tunneled USB3 upstream adapter of a USB4 hub,
in ASAP7. It joins the router's 64-bit credit-based transport interface
(CLK_TP, 1.125 GHz) to the hub's 128-bit USB3 link interface (CLK_LL, the
on-block divide-by-4), with CRC checking and regeneration, 32-entry header
buffers with LGOOD/LBAD/LRTY retry, four 1,024-byte data slots in each
direction, an LTSSM emulation with U1 and U2, and 48 configuration
registers. CLK_PB, the on-block divide-by-2, runs the buffers and CRCs. It
is one flat block of about 44,000 logic cells and 16 register-file macros.

![Routed block after the ECO, runs R18 and R19 (the same layout)](runs/R18_final.png)

The specification starts at [doc/specification.rst](doc/specification.rst),
the ports and registers are in [doc/interface.rst](doc/interface.rst), and
chip integration is described in [doc/integration.rst](doc/integration.rst).
Release 1.0 is described in [doc/release_1.0.rst](doc/release_1.0.rst), and
release 1.0.1, which mends the hand-off views, in
[doc/release_1.0.1.rst](doc/release_1.0.1.rst).

## Targets and results

Figures name the run in [runs/](runs/README.rst) and its commit. They
come from run R19: one `make signoff SIGNOFF_FLAGS=--record` from an empty
build folder on a clean checkout of `3504851`, through GDS, sign-off's
extraction, the scripted ECO and the whole sign-off run on the ECO's
layout, `10_eco`. `runs/signoff.csv` was recorded by R19. Its layout is
equal, database for database, to that of run R18, so R19's figures are
R18's to the last digit. Run R20 then ran `signoff run signoff/u3a.toml
--release` on R19's build at the same commit. Run R22, release 1.0.1's
`make signoff SIGNOFF_FLAGS=--release` from an empty build folder at
`b450d39`, gave every figure of the table again.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Downstream hub throughput | at least 35.5 Gbps | 36.00 Gbps | bench `test=workload`, R19, `3504851` |
| Upstream hub throughput | at least 35.5 Gbps | 36.00 Gbps | bench `test=workload`, R19, `3504851` |
| LGOOD latency | at most 5 CLK_LL cycles | 3 | bench `test=workload`, R19, `3504851` |
| Setup, SS corner, extracted | slack at least 0 | +4.0 ps (functional, `buffer_flush` to `up_header_buffer.empty`); TT +264.5, FF +330.8 | sign-off, R19, `3504851` |
| Hold, FF corner, extracted | slack at least 0 | functional +3.2 ps (`up_header_buffer.wr_data_q[60]` to `up_header_buffer.column[1].memory.memory/wdata_in[14]`); shift mode +3.2 ps; SS +35.0 / +35.0, TT +16.0 / +16.0 (functional / shift) | sign-off, R19, `3504851` |
| Skew at crossing registers and macro pins | at most 80 ps | 63.1 / 53.0 / 52.1 ps at SS / TT / FF | `make check-clocks`, R19, `3504851` |
| Skew within each domain | at most 80 ps | at most 53.1 ps (CLK_PB, SS) | `make check-clocks`, R19, `3504851` |
| Insertion delay | CLK_TP 350 ps, CLK_PB and CLK_LL 420 ps | at most 304.9 / 313.0 / 306.1 ps (TP / PB / LL) at SS | `make check-clocks`, R19, `3504851` |
| Clock pin slew at TT | at most 60 ps | 51.8 ps at worst | sign-off, R19, `3504851` |
| Idle power against the workload | at most 15% | 7.8% (3.944 against 50.664 mW, TT) | `make idle-power`, R19, `3504851` |
| SLVT share | at most 32% of cells | 3.4% (1,636 of 47,856) | `make check-slvt`, R19, `3504851` |
| Starting utilization | 54% | 53.5% at the floorplan, 58.5% routed | `make check-utilization`, R19, `3504851` |
| Static IR drop | at most 2% per rail | 1.24% at worst | sign-off, R19, `3504851` |
| DRC, LVS | clean | DRC clean (deck, 258 rules), LVS trace clean | sign-off, R19, `3504851` |
| Cells as placed | about 50,000 | 44,209 synthesized at `BUFFER_LANES` = 16 (41,460 logic cells); 47,856 placed and routed with clock trees and repair buffers | sign-off `size`, R19, `3504851` |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | sign-off `mutants`, R19, `3504851` |
| RTL coverage | 90% of lines and of branches | 96.3% of lines, 96.2% of branches | sign-off `coverage`, R19, `3504851` |

## Status

RTL freeze: the RTL was frozen at `b23449b`. Three changes came after
freeze, each with its reason: `6f0d4cc` (the `rtl` report of runs R08 and
R09), and `3d7960c` and `784f60b`, which mend two weaknesses of the
earlier list (counter 20 undercounted a burst of four or more malformed
one-word packets in one CLK_LL cycle, and the CRC logic was written
separately in four units). The die outline is fixed at 177.12 by 112.32
um, with the 1.6 to 1 aspect on the core of 172.80 by 108.00 um.

Run R19, one `make signoff` from an empty build folder on a clean
checkout of `3504851`, ended SIGNOFF PASS at `u3a` (29 checks passed),
with every own check passing (clocks at SS, TT and FF, SLVT, utilization,
scan shift, four-state, idle power and the model check). `signoff/pending`
is empty. Run R20 ran `signoff run signoff/u3a.toml --release` on R19's
build at the same commit: SIGNOFF PASS (30 checks, the record among
them), with the views built and every own check passing again. Release
1.0 is that commit and layout
([doc/release_1.0.rst](doc/release_1.0.rst)).

Closed: the specification and review table, the two Murphi models of the
header retry protocol (`make model`), the RTL of every unit, the
self-checking testbench (twelve runs, on the RTL and on both netlists,
with the exit timing of U1 and U2 checked at every exit), the constraints
of both modes, the flow to GDS with its hold repair on global-route
parasitics, the scripted ECO with its route of the changed nets alone,
and the hand-off views with the context constraints for the level above
and the model check. The mutation check reads 26 of 30 (19 of 20 in
control). The hold buffers fell from 4,912 (R12) to 961 (R16): scan links
now share a clock leaf, and hold is repaired on global-route parasitics
with a 12 ps margin measured against extraction (runs R13, R14, R16).

Open: nothing against the targets or the release bars. The register
files have a typical-only model, so their power, the IR drop and the
idle-power share rest on estimates. The integration notes read pin
positions, straps and scan chains from run R16, whose databases up to
`9_final` are equal to R19's. After the release commit, `c236d6a` puts
the box that the ECO's route and spacing check draw around their nets
into one procedure; `make eco` with it on R19's build wrote a `10_eco`
database equal, byte for byte, to R19's, and no whole run has used it.

Release 1.0.1 is commit `b450d39` with run R22
([runs/R22_release_1_0_1.rst](runs/R22_release_1_0_1.rst)): one
`make signoff SIGNOFF_FLAGS=--release` from an empty build folder ended
SIGNOFF PASS (30 checks under the release bars, faults 10 of 10, record
22 of 22) with every own check passing and R19's figures. It adds
standalone constraints for each mode and corner with a plain-sta check
(`make check-sdc`), a shift-mode timing model with its model check, three
faults for them and the layer RC fit (`make rc-fit`). `.ci/run` on a clean
clone of `b507a8a` with an empty HOME returned 0 (make ci 1,101 s).

Release 1.1 is a functional ECO on release 1.0.1's routed block
([doc/release_1.1.rst](doc/release_1.1.rst)), so that idle never closes
the clock gates on stale inputs. Its RTL and bench changes are patches in
`eco/`, and `make signoff-all` builds release 1.0.1 and then the ECO. Its
layout is that of run R27
([runs/R27_release_1_1_one_call.rst](runs/R27_release_1_1_one_call.rst)):
one `make signoff-all` from an empty build folder on a clean checkout of
`1f549da`, 2 h 00 min. It rebuilt release 1.0.1's `10_eco` byte for byte
(SIGNOFF PASS u3a, 30 checks, every own check passing), then added 16
cells, removed 4, moved none and rerouted 36 nets (goal 52). The new cells
take sites clear of the held wires (`flow/eco_idle.tcl`), where run R24's
first placement needed seven routes and 56 rerouted nets. The ECO's
`11_idle` is equal, byte for byte, to run R26's on R22's build.
After R27, `24639ab` tidies `flow/eco_idle.tcl` (one mirror transform,
shapes computed once per row orientation). Its edit on R27's `10_eco`
writes the same report, chain listing and database as `1f549da`'s, and no
whole run has used it.

Release 1.1 is not signed off: `signoff/u3a_idle.toml` ends SIGNOFF OPEN
with 28 checks passed and one item in `signoff/pending`, the patched
copy's mutants at 25 of 30 against 26. The patch leaves mutant 2 with no
effect at the ports; that is argued, not proved, and sign-off's own proofs
decide no survivor. Routing, DRC, LVS, timing (+4.0 ps setup at SS, +3.2
ps hold at FF), equivalence with the patched RTL, the frozen table, the
goals and every own check pass (idle 7.8%, 3.948 against 50.669 mW). The
bench's idle run now sweeps configuration reads around the idle request.
It fails on the release RTL (replies 8 to 14 CLK_TP cycles late, and a
reply cut with the busy flag change) and passes on the patched copy.
`.ci/run` on a clean clone of `1f549da` with an empty HOME returned 0
(make ci 694 s), the patched copy's bench included.

Known weaknesses that fail no check are listed in
[doc/limitations.rst](doc/limitations.rst).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/u3a.toml --only lock,design,bench,coverage,mutants`,
the flow through placement (which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply), `signoff run --early` on the placed database and the floorplan
check. `.ci/run` on a clean clone of `9aa97d8` (release 1.0's inputs with
its records) with an empty HOME passed (rc 0), `make ci` taking 878 s.

`make signoff` builds the block to GDS (`make finish`: scan, clock trees,
global route with slew, setup and hold repair, detailed route, fill, GDS
and parasitics), has sign-off extract the routed layout, runs the scripted
ECO on it (`make eco`: one corner a session against sign-off's
parasitics, then a route of the nets that its edits left without wire,
with every other net's wiring held), and then runs the whole
`signoff run signoff/u3a.toml` on the ECO's layout. Beside it run the
hand-off views (`make views`: GDS, abstract LEF, Liberty at SS, TT and FF
for late and early analysis, netlist, SPEF at each corner, the SDC of each
mode, the context constraints for the level above and the clock insertion
report, in `build/u3a/views`) and the project's own checks: `make
four-state`, `make scan-shift`, `make check-clocks` (skew and insertion
delay at SS, TT and FF), `make check-slvt`, `make check-utilization`,
`make idle-power` and `make check-model` (the Liberty models against the
flat block at each corner). Sign-off's `faults` check plants a bad input
for each own check (`tests/cases/`) and requires it to fail. In R19 one call from an empty build folder took 2 h 17 min, with
nothing else on the machine: synthesis to global route 21 minutes,
detailed routing 57 minutes at 12 threads, fill, GDS and sign-off's
extraction 5 minutes, the ECO 20 minutes (three routes of the changed
nets and three spacing checks) and the whole sign-off run with the views
and own checks 33 minutes at 14 cores (`SIGNOFF_CORES=14`).

Other targets: `make lint`, `make synth`, `make floorplan`, `make pdn`,
`make place`, `make model` (the Murphi models, outside CI).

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

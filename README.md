# Bantayan-U3A

Bantayan-U3A (`u3a`) is the tunneled USB3 upstream adapter of a USB4 hub,
in ASAP7. It joins the router's 64-bit credit-based transport interface
(CLK_TP, 1.125 GHz) to the hub's 128-bit USB3 link interface (CLK_LL, the
on-block divide-by-4), with CRC checking and regeneration, 32-entry header
buffers with LGOOD/LBAD/LRTY retry, four 1,024-byte data slots in each
direction, an LTSSM emulation with U1 and U2, and 48 configuration
registers. CLK_PB, the on-block divide-by-2, runs the buffers and CRCs. It
is one flat block of about 44,000 logic cells and 16 register-file macros.

![Routed block after the ECO, run R12](runs/R12_final.png)

The specification starts at [doc/specification.rst](doc/specification.rst);
the ports and registers are in [doc/interface.rst](doc/interface.rst).

## Targets and results

Figures name the run in [runs/](runs/README.rst) and the commit that made
them. Sign-off figures come from the whole sign-off run on the ECO's
layout, `10_eco`, made by one `make signoff SIGNOFF_FLAGS=--record` in an
empty build folder on a clean checkout of `4bd4a81` (run R12, 3 h 02 min,
recorded in `runs/signoff.csv`), on the RTL of `6f0d4cc`. Later commits
change this README, `runs/`, the design review table, the text of a
pending row and, in `28ba322`, two ECO helpers; the ECO of `28ba322`, run
again on R12's `9_final`, wrote the same reports, netlist and DEF byte
for byte, and the own checks passed on it again.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Downstream hub throughput | at least 35.5 Gbps | 36.00 Gbps | bench `test=workload`, R12 |
| Upstream hub throughput | at least 35.5 Gbps | 36.00 Gbps | bench `test=workload`, R12 |
| LGOOD latency | at most 5 CLK_LL cycles | 3 | bench `test=workload`, R12 |
| Setup, SS corner, extracted | slack at least 0 | +15.8 ps (functional, `tp_rx.rd_ptr[1]` to `quiet_ll`); TT +238.9, FF +317.6 | sign-off, R12 |
| Hold, FF corner, extracted | slack at least 0 | functional +4.2 ps (`encap.prev_chunk[53]` to `encap.prev_chunk[26]`, a chain link); shift mode +3.6 ps (`scan_in[3]` to `encap.fifo_rows[3][116]`); SS +38.0 / +33.8, TT +18.2 / +17.9 (functional / shift) | sign-off, R12 |
| Skew at crossing registers and macro pins | at most 80 ps | 53.6 / 54.1 / 58.9 ps at SS / TT / FF | `make check-clocks`, R12 |
| Skew within each domain | at most 80 ps | at most 46.3 ps (CLK_PB, SS) | `make check-clocks`, R12 |
| Insertion delay | CLK_TP 350 ps, CLK_PB and CLK_LL 420 ps | at most 302.1 / 310.3 / 303.6 ps (TP / PB / LL) at SS | `make check-clocks`, R12 |
| Clock pin slew at TT | at most 60 ps | 29.7 ps at worst, 0 of 9,208 pins over | sign-off, R12 |
| Idle power against the workload | at most 15% | 5.0% (3.98 against 79.7 mW, TT) | `make idle-power`, R12 |
| SLVT share | at most 32% of cells | 3.1% (1,622 of 51,627) | `make check-slvt`, R12 |
| Starting utilization | 54% | 53.4% at the floorplan, 60.5% routed | `make check-utilization`, R12 |
| Static IR drop | at most 2% per rail | 1.24% on VDD, 0.99% on VSS | sign-off, R12 |
| DRC, LVS | clean | DRC clean (deck, 258 rules, on 44 of 216 windows), LVS trace clean | sign-off, R12 |
| Cells as placed | about 50,000 | 44,046 synthesized at `BUFFER_LANES` = 16; 51,627 routed with clock tree and repair buffers | sign-off `size`, R12 |
| Mutants caught | 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20 (open) | R04, R12 |
| RTL coverage | 90% of lines and of branches | 96.3% of lines, 96.1% of branches | sign-off `coverage`, R12 |

## Status

RTL freeze: the RTL was frozen at `b23449b`. One change came after
freeze, `6f0d4cc` (the constant 16-lane term of `encap.token1_complete`
moved to the row-FIFO write advance, beside the synthesis change that
maps register arrays and case tables to flops), with the `rtl` report of
runs R08 and R09 as its reason. From here an RTL change needs a reason
from a report, a review or a failing test. The die outline is fixed at
177.12 by 112.32 um (core 172.80 by 108.00 um), from the 54% starting
utilization and the 1.6 to 1 aspect.

Closed: the specification and review table, the two Murphi models of the
header retry protocol (`make model`), the RTL of every unit, the
self-checking testbench (all twelve runs pass on the RTL and on both
netlists, 96.3% line and 96.1% branch coverage on the RTL of `6f0d4cc`, in CI), the constraints of
both modes, and the flow to GDS, the scripted ECO and the whole sign-off
run, which R12 ran from an empty build folder in one call of
`make signoff` (below).
Setup and hold are met in both modes at SS, TT and FF with extracted
parasitics; the final netlist matches the RTL (`rtl`), and clock slew,
slew, capacitance, IR drop, DRC, LVS, routing, parasitics, equivalence
with the synthesized netlist, crossings and gate-level simulation pass.
The last hold miss, -1.0 ps in shift mode at FF at `scan_in[3]` (R10),
is met without a route: the ECO takes the capturing register's clock
gate to its faster threshold twins (RVT to LVT to SLVT, same footprint
and pins), +3.6 ps in R12. The three clock trees meet at a common
latency near 285 ps at SS with at most 58.9 ps of spread across crossing
registers and macro pins. The own checks pass on the ECO's layout, and
sign-off's `faults` check plants a bad input for each.

Open, each with its figure and cause in `signoff/pending` and run R12:

- Mutants: 25 of 30 over all modules against 26. Three attempts (R02,
  R04, R09) leave five survivors, the same five on the RTL of `6f0d4cc`.
  Four change no port, and the fifth delays the U2-exit LFPS by one
  CLK_LL cycle in a rare sequence whose latency the specification does
  not fix, so no test derived from the specification catches it.
- The locked limits state 100,000 cells, the ceiling, where the
  specification plans about 50,000 (`cells_limit`).

Weaknesses known and not mended: any cell that the ECO adds or moves
still costs a detailed router pass over the whole block, about 27 minutes a
pass at 12 threads (R11: 712 and 692 violations after the first two
passes, then a stop on DRT-1231 at the third, twice; routing only the
changed nets globally did not shorten it and was taken out again); R12
needed no route, but a later ECO that adds a cell would meet this again;
the make-level DRT-1231 retry worked in
R11 (the second attempt passed the first stop's pin) but met a new pin
each time; the ECO's capture-branch swap judges hold only, and in the
functional FF session it comes after the SS setup session, so a setup
loss that it caused would be seen only by sign-off (in R12 that session
swapped nothing); the repair sessions after the tree pick the port
budgets' reference register before any wire parasitics are estimated,
where sign-off picks it with extracted ones (on R12's `6_3_cts_hold` at FF
in shift mode the flow reads the worst scan input hold as -20.3 ps, and
-19.6 ps when placement parasitics are estimated before the pick);
the macro clock pins arrive
about 14 ps before the crossing registers on average at SS (R12: mean
270.3 against 284.3 ps in `check_clocks.ss.rpt`), not the planned 40 ps
of the design review's first row; the fast-corner hold repair now runs
on global-route parasitics at a 12 ps margin and added 2,217 hold buffers
where R12's tree-stage repair added 4,765 at 20 ps (R13, 2,229 with the
later shift-mode change), but that layout has not been routed in detail
or signed off, and its last incremental global route reports 95
overflows;
the CRC logic is written
separately in four units; counter 20 can undercount a burst of four or
more malformed one-word packets inside one CLK_LL cycle; the bench's hub
model would count counters 24/25 wrongly across a Recovery with queued
downstream headers (no run does that).

The whole sign-off run on `10_eco` (R12) ended SIGNOFF OPEN with 28
checks passed and one open (mutants, on its row of `signoff/pending`).
The design is not signed off.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/u3a.toml --only lock,design,bench,coverage,mutants`,
the flow through placement (which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply), `signoff run --early` on the placed database and the floorplan
check. The tree of `28ba322` took 1,267 s for `make ci` beside the own
checks; a clean checkout of `beeb836` took 1,102 s for `make ci` in
`.ci/run` with an empty HOME on an otherwise idle machine (`4bd4a81`:
1,362 s beside the first 23 minutes of run R12).

`make signoff` builds the block to GDS (`make finish`: scan, clock trees
with setup repair, global route with hold repair, detailed route, fill, GDS and parasitics), has
sign-off extract the routed layout, runs the scripted ECO on it
(`make eco`, one corner a session, each reading sign-off's parasitics,
the constraints and the parasitics again, as sign-off does: leaf clock
nets split where a clock pin reads over 57 ps at TT; port buffers, slew
(an RVT driver taken to LVT first, buffers only where that is not
enough) and shift-mode hold at SS, then at FF; setup at SS and hold at
FF; each hold step first takes the capturing register's clock gate and
branch buffers to their faster threshold twins, which needs no route,
and adds hold buffers only for what is left; then routing of what changed, if any net has no wire, run again by make with the named
net's wires taken out if the router stops on DRT-1231), and
then runs the whole `signoff run signoff/u3a.toml` on
the ECO's layout while the hand-off views (`make views`: abstract LEF,
Liberty at SS, TT and FF, netlist, SPEF, SDC and GDS in
`build/u3a/views`) and the project's own checks run beside it. The own
checks are `make four-state`, `make scan-shift`, `make check-clocks`
(skew and insertion delay at SS, TT and FF), `make check-slvt`,
`make check-utilization` and `make idle-power`; sign-off's `faults` check
plants a bad input for each of them (`tests/faults/`) and requires it to
fail. In R12 one call from an empty build folder took 3 h 02 min:
synthesis to global route 27 minutes, detailed routing 1 h 23 min at 12
threads, fill, GDS and extraction 7 minutes, the ECO 12 minutes with no
route, and the whole sign-off run with the views and own checks 52
minutes at 8 cores. An ECO that adds a cell costs a detailed route of
the whole block on top (R11: about an hour a try).

Other targets: `make lint`, `make synth`, `make floorplan`, `make pdn`,
`make place`, `make model` (the Murphi models, outside CI).

`make` writes into `build/`, which it creates when absent; every stage is
redone when the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command (its sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`, and the Debian package `rumur` for `make model`.

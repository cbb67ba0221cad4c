# Bantayan-U3A

Bantayan-U3A (`u3a`) is the tunneled USB3 upstream adapter of a USB4 hub,
in ASAP7. It joins the router's 64-bit credit-based transport interface
(CLK_TP, 1.125 GHz) to the hub's 128-bit USB3 link interface (CLK_LL, the
on-block divide-by-4), with CRC checking and regeneration, 32-entry header
buffers with LGOOD/LBAD/LRTY retry, four 1,024-byte data slots in each
direction, an LTSSM emulation with U1 and U2, and 48 configuration
registers. CLK_PB, the on-block divide-by-2, runs the buffers and CRCs. It
is one flat block of about 44,000 logic cells and 16 register-file macros.

![Routed block after the ECO, run R10](runs/R10_final.png)

The specification starts at [doc/specification.rst](doc/specification.rst);
the ports and registers are in [doc/interface.rst](doc/interface.rst).

## Targets and results

Figures name the run in [runs/](runs/README.rst) and the commit that made
them. Sign-off figures come from the whole sign-off run on the ECO's
layout, `10_eco`, made by `make signoff SIGNOFF_FLAGS=--record` started in
an empty build folder at `72579dc` and, after it stopped in the ECO's
routing session, called again at `e65484d`, which went on from the ECO
(run R10, recorded in `runs/signoff.csv`), on the RTL of `6f0d4cc`.
Run R11, one `make signoff` from an empty build folder with the ECO of
`530709c`, made the same `9_final` again but stopped in the ECO's routing
session, so it has no sign-off figures of its own; the ECO on main
(`332e8f2`) has not yet made a layout that sign-off has judged.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Downstream hub throughput | at least 35.5 Gbps | 36.00 Gbps | bench `test=workload`, R10 |
| Upstream hub throughput | at least 35.5 Gbps | 36.00 Gbps | bench `test=workload`, R10 |
| LGOOD latency | at most 5 CLK_LL cycles | 3 | bench `test=workload`, R10 |
| Setup, SS corner, extracted | slack at least 0 | +15.8 ps (functional, `tp_rx.rd_ptr[1]` to `quiet_ll`); TT +238.9, FF +317.6 | sign-off, R10 |
| Hold, FF corner, extracted | slack at least 0 | functional +4.2 ps (`encap.prev_chunk[53]` to `encap.prev_chunk[26]`, a chain link); shift mode -1.0 ps at 1 of 19,531 endpoints (`scan_in[3]`, open); SS +29.5, TT +11.6 in shift mode | sign-off, R10 |
| Skew at crossing registers and macro pins | at most 80 ps | 53.6 / 54.1 / 58.9 ps at SS / TT / FF | `make check-clocks`, R10 |
| Skew within each domain | at most 80 ps | at most 42.8 ps (CLK_PB, SS) | `make check-clocks`, R10 |
| Insertion delay | CLK_TP 350 ps, CLK_PB and CLK_LL 420 ps | at most 302.1 / 310.3 / 303.6 ps (TP / PB / LL) at SS | `make check-clocks`, R10 |
| Clock pin slew at TT | at most 60 ps | 29.7 ps at worst, 0 of 9,208 pins over | sign-off, R10 |
| Idle power against the workload | at most 15% | 5.0% (3.98 against 79.7 mW, TT) | `make idle-power`, R10 |
| SLVT share | at most 32% of cells | 3.1% (1,621 of 51,627) | `make check-slvt`, R10 |
| Starting utilization | 54% | 53.4% at the floorplan, 60.5% routed | `make check-utilization`, R10 |
| Static IR drop | at most 2% per rail | 1.24% on VDD, 0.99% on VSS | sign-off, R10 |
| DRC, LVS | clean | DRC clean (deck, 258 rules), LVS trace clean | sign-off, R10 |
| Cells as placed | about 50,000 | 44,046 synthesized at `BUFFER_LANES` = 16; 51,627 routed with clock tree and repair buffers | sign-off `size`, R10 |
| Mutants caught | 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20 (open) | R04, R10 |
| RTL coverage | 90% of lines and of branches | 96.3% of lines, 96.1% of branches | sign-off `coverage`, R10 |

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
run, which R10 ran from an empty build folder (in three calls of
`make signoff`, below).
Setup is met in both modes at SS, TT and FF with extracted parasitics,
and hold everywhere but at one shift-mode endpoint at FF (open below);
the final netlist matches the RTL (`rtl`), and clock slew (38.5 ps at
worst at TT before the ECO), slew, capacitance, IR drop, DRC, LVS,
routing, parasitics, equivalence with the synthesized netlist, crossings
and gate-level simulation pass. The three clock trees meet at a common
latency near 285 ps at SS with at most 58.9 ps of spread across crossing
registers and macro pins. The own checks pass on the ECO's layout, and
sign-off's `faults` check plants a bad input for each.

Open, each with its figure and cause in `signoff/pending` and runs R10 and R11:

- Mutants: 25 of 30 over all modules against 26. Three attempts (R02,
  R04, R09) leave five survivors, the same five on the RTL of `6f0d4cc`.
  Four change no port, and the fifth delays the U2-exit LFPS by one
  CLK_LL cycle in a rare sequence whose latency the specification does
  not fix, so no test derived from the specification catches it.
- The locked limits state 100,000 cells, the ceiling, where the
  specification plans about 50,000 (`cells_limit`).
- Shift-mode hold at FF: -1.0 ps at one of 19,531 endpoints
  (`scan_in[3]` to `encap.fifo_rows[3][116]_reg/SI`, R10). Cause traced
  in R11: the scan ports' budgets count from the register nearest the
  mean clock arrival, picked when the constraints are read, and R10's ECO
  picked it with SS and FF loaded together, before the parasitics and
  with the registers behind the clock gates unclocked. The ECO now loads
  one corner a session in sign-off's order with the gates clocked
  (`6fec589`), reads sign-off's -0.99 ps there and adds one hold buffer,
  but R11's detailed route of that buffer stopped twice on DRT-1231 and
  its third attempt was stopped unfinished, so no sign-off run has judged
  the fix.
- `make signoff` from an empty build folder has reached GDS, the ECO and
  the whole run, but not in one call: in R10 the first call stopped in
  the ECO's routing session on DRT-1231 and two more calls were needed;
  in R11 the one call stopped there again (two DRT-1231 stops, the third
  attempt stopped unfinished).

Weaknesses known and not mended: any cell that the ECO adds or moves
costs a detailed router pass over the whole block, about 27 minutes a
pass at 12 threads (R11: 712 and 692 violations after the first two
passes, then a stop on DRT-1231 at the third, twice; routing only the
changed nets globally did not shorten it and was taken out again); the make-level DRT-1231 retry worked in
R11 (the second attempt passed the first stop's pin) but met a new pin
each time; the flow's own shift-mode repair after the tree still picks
the scan ports' reference register before it clocks the gates, so only
the ECO times the scan ports as sign-off does;
the CRC logic is written
separately in four units; counter 20 can undercount a burst of four or
more malformed one-word packets inside one CLK_LL cycle; the bench's hub
model would count counters 24/25 wrongly across a Recovery with queued
downstream headers (no run does that); `flow/scan.tcl` and `flow/cts.tcl`
each define small database helper procedures of the same shape.

The whole sign-off run on `10_eco` (R10) ended SIGNOFF OPEN with 27
checks passed and two open (slack, mutants), each on a row of
`signoff/pending`; `rtl` and `clocks` pass. The design is not signed
off.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/u3a.toml --only lock,design,bench,coverage,mutants`,
the flow through placement (which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply), `signoff run --early` on the placed database and the floorplan
check. A clean checkout of `d0a5d68` took 1,308 s for `.ci/run` on an
otherwise idle machine (`530709c`: 1,703 s at low priority beside a
detailed route).

`make signoff` builds the block to GDS (`make finish`: scan, clock trees
and repair, global and detailed route, fill, GDS and parasitics), has
sign-off extract the routed layout, runs the scripted ECO on it
(`make eco`, one corner a session, each reading sign-off's parasitics,
the constraints and the parasitics again, as sign-off does: leaf clock
nets split where a clock pin reads over 57 ps at TT; port buffers, slew
(an RVT driver taken to LVT first, buffers only where that is not
enough) and shift-mode hold at SS, then at FF; setup at SS and hold at
FF; then routing of what changed, run again by make with the named
net's wires taken out if the router stops on DRT-1231), and
then runs the whole `signoff run signoff/u3a.toml` on
the ECO's layout while the hand-off views (`make views`: abstract LEF,
Liberty at SS, TT and FF, netlist, SPEF, SDC and GDS in
`build/u3a/views`) and the project's own checks run beside it. The own
checks are `make four-state`, `make scan-shift`, `make check-clocks`
(skew and insertion delay at SS, TT and FF), `make check-slvt`,
`make check-utilization` and `make idle-power`; sign-off's `faults` check
plants a bad input for each of them (`tests/faults/`) and requires it to
fail. In R10, from an empty build folder, the stages from synthesis to
the ECO's start took 2 h 38 min, of which detailed routing took 1 h 49 min at 12 threads (other runs shared the
machine for its first hour); the second call's extraction, ECO without a
route and finishing step took 13 minutes, and the whole sign-off run
about 53 minutes at 8 cores. In R11 the same stages took 2 h 19 min
(detailed routing 1 h 42 min), the ECO's five editing sessions 10
minutes, and each attempt of its routing session about an hour before
it stopped.

Other targets: `make lint`, `make synth`, `make floorplan`, `make pdn`,
`make place`, `make model` (the Murphi models, outside CI).

`make` writes into `build/`, which it creates when absent; every stage is
redone when the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command (its sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`, and the Debian package `rumur` for `make model`.

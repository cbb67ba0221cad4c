# Bantayan-U3A

Bantayan-U3A (`u3a`) is the tunneled USB3 upstream adapter of a USB4 hub,
in ASAP7. It joins the router's 64-bit credit-based transport interface
(CLK_TP, 1.125 GHz) to the hub's 128-bit USB3 link interface (CLK_LL, the
on-block divide-by-4), with CRC checking and regeneration, 32-entry header
buffers with LGOOD/LBAD/LRTY retry, four 1,024-byte data slots in each
direction, an LTSSM emulation with U1 and U2, and 48 configuration
registers. CLK_PB, the on-block divide-by-2, runs the buffers and CRCs. It
is one flat block of about 44,000 logic cells and 16 register-file macros.

![Routed block after the ECO, run R09](runs/R09_final.png)

The specification starts at [doc/specification.rst](doc/specification.rst);
the ports and registers are in [doc/interface.rst](doc/interface.rst).

## Targets and results

Figures name the run in [runs/](runs/README.rst) and the commit that made
them. Sign-off figures come from the whole sign-off run on the ECO's
layout, `10_eco`, made by `make signoff` at `005490d` (run R09, recorded in
`runs/signoff.csv`) on the RTL of `b23449b`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Downstream hub throughput | at least 35.5 Gbps | 36.00 Gbps | bench `test=workload`, R09 |
| Upstream hub throughput | at least 35.5 Gbps | 36.00 Gbps | bench `test=workload`, R09 |
| LGOOD latency | at most 5 CLK_LL cycles | 3 | bench `test=workload`, R09 |
| Setup, SS corner, extracted | slack at least 0 | +16.5 ps (functional, `tp_rx.wr_ptr[1]` to `quiet_ll`); TT +251.6, FF +325.7 | sign-off, R09 |
| Hold, FF corner, extracted | slack at least 0 | +5.9 ps in both modes (`tp_rx.stage_word[2][12]` to `tp_rx.wr_ptr[2]`, a chain link); SS +39.2, TT +19.3 | sign-off, R09 |
| Skew at crossing registers and macro pins | at most 80 ps | 63.2 / 58.9 / 59.0 ps at SS / TT / FF | `make check-clocks`, R09 |
| Skew within each domain | at most 80 ps | at most 50.8 ps (CLK_LL, SS) | `make check-clocks`, R09 |
| Insertion delay | CLK_TP 350 ps, CLK_PB and CLK_LL 420 ps | at most 302.3 / 309.0 / 305.6 ps at SS | `make check-clocks`, R09 |
| Clock pin slew at TT | at most 60 ps | 74.6 ps at 1 of 9,284 pins (open) | sign-off, R09 |
| Idle power against the workload | at most 15% | 5.0% (3.98 against 79.2 mW, TT) | `make idle-power`, R09 |
| SLVT share | at most 32% of cells | 3.2% (1,678 of 51,740) | `make check-slvt`, R09 |
| Starting utilization | 54% | 53.5% at the floorplan, 60.6% routed | `make check-utilization`, R09 |
| Static IR drop | at most 2% per rail | 1.24% on VDD, 0.99% on VSS | sign-off, R09 |
| DRC, LVS | clean | DRC clean (deck on 44 of 216 windows), LVS trace clean | sign-off, R09 |
| Cells as placed | about 50,000 | 44,086 synthesized at `BUFFER_LANES` = 16; 51,740 routed with clock tree and repair buffers | sign-off `size`, R09 |
| Mutants caught | 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20 (open) | R04, R09 |
| RTL coverage | 90% of lines and of branches | 96.2% of lines, 95.9% of branches | sign-off `coverage`, R09 |

## Status

RTL freeze: the RTL is frozen at `b23449b`, the last commit that changed
`rtl/` or `design.json`. From here an RTL change needs a reason from a
report, a review or a failing test. The die outline is fixed at
177.12 by 112.32 um (core 172.80 by 108.00 um), from the 54% starting
utilization and the 1.6 to 1 aspect.

Closed: the specification and review table, the two Murphi models of the
header retry protocol (`make model`), the RTL of every unit, the
self-checking testbench (all twelve runs pass on the RTL and on both
netlists, 96.2% line and 95.9% branch coverage, in CI), the constraints of
both modes, and the flow to GDS, the scripted ECO and the whole sign-off
run (R08 from an empty build folder, R09 again from the power grid). Setup and hold
are met in both modes at SS, TT and FF with extracted parasitics, and
slew, capacitance, IR drop, DRC, LVS, routing, parasitics, equivalence
with the synthesized netlist, crossings and gate-level simulation pass.
The three clock trees meet at a common latency near 280 ps at SS with at
most 63.2 ps of spread across crossing registers and macro pins. The own
checks pass on the ECO's layout, and sign-off's `faults` check plants a
bad input for each.

Open, each with its figure and cause in `signoff/pending` and run R09:

- Clock pin slew at TT: 74.6 ps against 60 ps at one of 9,284 clock pins
  (`encap.carry[23]_reg`), the far register of a leaf net that spreads
  21 um around its buffer. Moving the leaf buffers to their registers
  cleared the six R08 pins. This one needs the leaf clusters limited in
  extent, and a new pass from the clock tree.
- The final netlist against the RTL (`rtl`): Yosys's memory pass folds
  ordinary registers into the read ports of small register arrays and of
  case tables that it maps as ROMs, and widens `decap.parsed_count`, so
  those registers lose their partners. Mapping the arrays and tables to
  flops before the generic passes, and taking the constant 16-lane term
  out of `encap.token1_complete`, passed the `rtl` check on a synthesized
  netlist in a scratch run. That change is an RTL change after freeze,
  with this report as its reason, and needs a new pass from synthesis; it
  has not been through layout.
- Mutants: 25 of 30 over all modules against 26. Three attempts (R02,
  R04, R09) leave five survivors. Four change no port, and the fifth
  delays the U2-exit LFPS by one CLK_LL cycle in a rare sequence whose
  latency the specification does not fix, so no test derived from the
  specification catches it.
- The locked limits state 100,000 cells, the ceiling, where the
  specification plans about 50,000 (`cells_limit`).
- The ECO's routing step has no answer yet to DRT-1231 (a pin without
  access point), which stopped one ECO route in R09 on a net that the ECO
  had not touched. The ECO now repairs slew only where the extracted
  parasitics show a miss, and it changed nothing on this layout.

The whole sign-off run on `10_eco` (R09) ended SIGNOFF OPEN with 26
checks passed and three open (clocks, rtl, mutants), each on a row of
`signoff/pending`. It ran inside `make signoff SIGNOFF_FLAGS=--record`
(rc 0), which found the stages up to the ECO's layout current: they had
been built in the same pass by `make grt`, `make finish` and `make eco`
from the same flow files, since each stage checks its inputs' content.
A cold `make signoff` from an empty build folder in one command has not
been timed. The design is not signed off.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/u3a.toml --only lock,design,bench,coverage,mutants`,
the flow through placement (which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply), `signoff run --early` on the placed database and the floorplan
check. A clean checkout of `382742b` took 1,271 s for `make ci` while
other runs shared the machine.

`make signoff` builds the block to GDS (`make finish`: scan, clock trees
and repair, global and detailed route, fill, GDS and parasitics), has
sign-off extract the routed layout, runs the scripted ECO on it
(`make eco`: port buffers, slew and shift-mode hold, setup at SS and hold
at FF against sign-off's parasitics, then routing of what changed), and
then runs the whole `signoff run signoff/u3a.toml` on
the ECO's layout while the hand-off views (`make views`: abstract LEF,
Liberty at SS, TT and FF, netlist, SPEF, SDC and GDS in
`build/u3a/views`) and the project's own checks run beside it. The own
checks are `make four-state`, `make scan-shift`, `make check-clocks`
(skew and insertion delay at SS, TT and FF), `make check-slvt`,
`make check-utilization` and `make idle-power`; sign-off's `faults` check
plants a bad input for each of them (`tests/faults/`) and requires it to
fail. In R09 the stages from the power grid to the whole run took about
3 h 10 min of run time, of which detailed routing took 1 h 23 min at 12
threads and the whole sign-off run about 50 minutes at 8 cores.

Other targets: `make lint`, `make synth`, `make floorplan`, `make pdn`,
`make place`, `make model` (the Murphi models, outside CI).

`make` writes into `build/`, which it creates when absent; every stage is
redone when the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command (its sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`, and the Debian package `rumur` for `make model`.

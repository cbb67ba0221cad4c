# Bantayan-U3A

Bantayan-U3A (`u3a`) is the tunneled USB3 upstream adapter of a USB4 hub,
in ASAP7. It joins the router's 64-bit credit-based transport interface
(CLK_TP, 1.125 GHz) to the hub's 128-bit USB3 link interface (CLK_LL, the
on-block divide-by-4), with CRC checking and regeneration, 32-entry header
buffers with LGOOD/LBAD/LRTY retry, four 1,024-byte data slots in each
direction, an LTSSM emulation with U1 and U2, and 48 configuration
registers. CLK_PB, the on-block divide-by-2, runs the buffers and CRCs. It
is one flat block of about 44,000 logic cells and 16 register-file macros.

![Routed block after the ECO, run R08](runs/R08_final.png)

The specification starts at [doc/specification.rst](doc/specification.rst);
the ports and registers are in [doc/interface.rst](doc/interface.rst).

## Targets and results

Figures name the run in [runs/](runs/README.rst) and the commit that made
them. Sign-off figures come from the whole sign-off run on the ECO's
layout, `10_eco`, made by the flow at `8aff603` (the ECO and sign-off
configuration) on the RTL of `b23449b`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Downstream hub throughput | at least 35.5 Gbps | 36.00 Gbps | bench `test=workload`, R08 |
| Upstream hub throughput | at least 35.5 Gbps | 36.00 Gbps | bench `test=workload`, R08 |
| LGOOD latency | at most 5 CLK_LL cycles | 3 | bench `test=workload`, R08 |
| Setup, SS corner, extracted | slack at least 0 | +8.9 ps (functional, `tp_rx.rd_ptr[1]` to `quiet_ll`); TT +249.5, FF +314.5 | sign-off, R08 |
| Hold, FF corner, extracted | slack at least 0 | +6.9 ps functional, +4.0 ps shift; 64 open nets after the ECO carry no parasitics | sign-off, R08 |
| Skew at crossing registers and macro pins | at most 80 ps | 61.4 / 57.5 / 57.7 ps at SS / TT / FF | `make check-clocks`, R08 |
| Skew within each domain | at most 80 ps | at most 50.5 ps (CLK_LL, SS) | `make check-clocks`, R08 |
| Insertion delay | CLK_TP 350 ps, CLK_PB and CLK_LL 420 ps | at most 300.0 / 308.9 / 301.9 ps at SS | `make check-clocks`, R08 |
| Clock pin slew at TT | at most 60 ps | 62.8 ps at 6 of 9,284 pins (open) | sign-off, R08 |
| Idle power against the workload | at most 15% | 5.0% (3.97 against 79.2 mW, TT) | `make idle-power`, R08 |
| SLVT share | at most 32% of cells | 3.3% (1,678 of 51,500) | `make check-slvt`, R08 |
| Starting utilization | 54% | 53.5% at the floorplan, 60.4% routed | `make check-utilization`, R08 |
| Static IR drop | at most 2% per rail | 2.06% on VDD (open) | sign-off, R08 |
| DRC, LVS | clean | DRC clean; LVS 64 nets open after the ECO (open) | sign-off, R08 |
| Cells as placed | about 50,000 | 44,086 synthesized at `BUFFER_LANES` = 16; 51,500 routed with clock tree and repair buffers | sign-off `size`, R08 |
| Mutants caught | 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20 (open) | R04, R08 |
| RTL coverage | 90% of lines and of branches | 96.2% of lines, 95.9% of branches | sign-off `coverage`, R08 |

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
both modes, and the flow to GDS from an empty build folder (R08). The
three clock trees meet at a common latency near 280 ps at SS with at most
61.4 ps of spread across crossing registers and macro pins on the routed
block, detailed routing ends with no router violation, and the kit's DRC
deck and sign-off's LVS trace pass on the routed layout before the ECO.
Functional setup and hold are met at SS, TT and FF with extracted
parasitics. The own checks pass on the ECO's layout, and sign-off's
`faults` check plants a bad input for each.

Open, each with its figure and cause in `signoff/pending` and run R08:

- The ECO's detailed route left 64 of the 164 nets that it changed open
  (the new port buffers of the scan and reset ports and hold buffers on
  the scan inputs), so LVS and parasitics fail on `10_eco` although the
  router reported no violation. The ECO's two steps run in separate
  sessions, and the second routes only what its own global route tracks.
- Slew at three clock-gate test-enable pins (341 ps against 320 ps at SS)
  after the ECO.
- Clock pin slew at TT: 62.8 ps against 60 ps at 6 of 9,284 clock pins.
- Static IR drop on VDD: 2.06% against 2% at the north header macros.
- The final netlist against the RTL (`rtl`): synthesis removes registers
  that are constant in every reachable state (such as `encap.crc_pos[3:0]`
  at 16 lanes), and the register correspondence breaks there. The final
  netlist is proved equal to the synthesized one, and the bench passes on
  both.
- Mutants: 25 of 30 over all modules against 26 (R04).

The whole sign-off run on `10_eco` (R08, `runs/signoff.csv`) ended
SIGNOFF FAIL with 19 checks passed: the items above were not all listed
when it started. The design is not signed off. `make signoff` as a single command has not
been run to its end: its steps were run one by one in this pass (R08).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/u3a.toml --only lock,design,bench,coverage,mutants`,
the flow through placement (which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply), `signoff run --early` on the placed database and the floorplan
check. A clean checkout of `b44fd72` took 20 minutes (1,215 s for
`make ci`) while other runs shared the machine.

`make signoff` builds the block to GDS (`make finish`: scan, clock trees
and repair, global and detailed route, fill, GDS and parasitics), has
sign-off extract the routed layout, runs the scripted ECO on it
(`make eco`), and then runs the whole `signoff run signoff/u3a.toml` on
the ECO's layout while the hand-off views (`make views`: abstract LEF,
Liberty at SS, TT and FF, netlist, SPEF, SDC and GDS in
`build/u3a/views`) and the project's own checks run beside it. The own
checks are `make four-state`, `make scan-shift`, `make check-clocks`
(skew and insertion delay at SS, TT and FF), `make check-slvt`,
`make check-utilization` and `make idle-power`; sign-off's `faults` check
plants a bad input for each of them (`tests/faults/`) and requires it to
fail. From an empty build folder `make signoff` takes about four hours on
12 threads, most of it in the two detailed routes.

Other targets: `make lint`, `make synth`, `make floorplan`, `make pdn`,
`make place`, `make model` (the Murphi models, outside CI).

`make` writes into `build/`, which it creates when absent; every stage is
redone when the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command (its sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`, and the Debian package `rumur` for `make model`.

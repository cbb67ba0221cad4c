# Bantayan-U3A

Bantayan-U3A (`u3a`) is the tunneled USB3 upstream adapter of a USB4 hub,
in ASAP7. It joins the router's 64-bit credit-based transport interface
(CLK_TP, 1.125 GHz) to the hub's 128-bit USB3 link interface (CLK_LL, the
on-block divide-by-4), with CRC checking and regeneration, 32-entry header
buffers with LGOOD/LBAD/LRTY retry, four 1,024-byte data slots in each
direction, an LTSSM emulation with U1 and U2, and 48 configuration
registers. CLK_PB, the on-block divide-by-2, runs the buffers and CRCs. It
is one flat block of about 44,000 cells and 16 register-file macros.

![Placed block, run R03](runs/R03_place.png)

The specification starts at [doc/specification.rst](doc/specification.rst);
the ports and registers are in [doc/interface.rst](doc/interface.rst).

## Targets and results

Figures name the run in [runs/](runs/README.rst) and the commit that made
them. Timing before routing rests on estimated parasitics (R03 also on
ideal clocks) and is not sign-off.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Downstream hub throughput | at least 35.5 Gbps | 36.00 Gbps | bench `test=workload`, `b23449b` |
| Upstream hub throughput | at least 35.5 Gbps | 36.00 Gbps | bench `test=workload`, `b23449b` |
| LGOOD latency | at most 5 CLK_LL cycles | 3 | bench `test=workload`, `b23449b` |
| Setup, SS corner | slack at least 0 | +80.0 / +1.6 / +4.9 ps (CLK_TP / CLK_PB / CLK_LL) at global route | R05, `aaf43fd` |
| Hold, FF corner | slack at least 0 | +5.0 ps after repair with the tree, estimated | R05, `aaf43fd` |
| Skew at crossing registers and macro pins | at most 80 ps | 78.3 ps at SS before routing, estimated | R05, `aaf43fd` |
| Insertion delay | CLK_TP 350 ps, CLK_PB and CLK_LL 420 ps | at most 300 / 305 / 317 ps at SS before routing, estimated | R05, `aaf43fd` |
| Idle power against the workload | at most 15% | not measured | |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | R03, `aaf43fd` |
| Starting utilization | 54% | 53.6% at the floorplan, 57% placed | R03, `aaf43fd` |
| Static IR drop | at most 2% per rail | not measured | |
| Cells as placed | about 50,000 | 43,333 logic cells at `BUFFER_LANES` = 16 | R03, `aaf43fd` |
| Mutants caught | 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20 | R04, `46cfca9` |
| RTL coverage | 90% of lines and of branches | 96.2% of lines, 95.9% of branches | bench coverage, `b2ddcf3` |

## Status

Closed: the specification and review table, the two Murphi models of the
header retry protocol (`make model`), the RTL of every unit, the
self-checking testbench (all twelve runs pass, 96.2% line and 95.9%
branch coverage), the constraints of both modes, and the flow through
placement with timing met at the slow corner before the clock tree (R03).
After placement the scan chains are stitched, the three clock trees are
built to a common latency near 290 ps with 78 ps of spread across the
crossing registers and macro pins, and global routing ends with no
overflow and setup and hold met (R05, estimated parasitics). The
four-state simulation (`make four-state`) passes on the RTL.

Open: the mutation bar over all modules (25 of 30 against 26, the five
survivors change no port behaviour, R04), listed in `signoff/pending`.
Detailed routing of the full block was started from R05 and has not yet
finished, so there is no GDS, no whole sign-off run and no measurement of
routed timing, skew, IR drop, idle power, DRC or LVS. The RTL is not
frozen and the die outline (177.12 by 112.32 um from the current
floorplan) is not yet fixed. The design is not signed off.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/u3a.toml --only lock,design,bench,coverage,mutants`,
the flow through placement (which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply), `signoff run --early` on the placed database and the floorplan
check. A clean checkout of `61d121b` took 22 minutes on 6 threads (1,335 s
for `make ci`) while other runs shared the machine.

Other targets: `make lint`, `make synth`, `make floorplan`, `make pdn`,
`make place`, `make model` (the Murphi models, outside CI).

`make` writes into `build/`, which it creates when absent; every stage is
redone when the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command (its sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`, and the Debian package `rumur` for `make model`.

Chip integration
================

Bantayan-U3A (``u3a``) is delivered as a hard block of 177.12 by 112.32 um
in ASAP7. The block is one flat level of standard cells with 16
register-file macros, routed on M1 to M7, and it takes one functional
clock (``clk_tp``), three asynchronous resets, a divider sync input and a
scan port. The level above places the block, feeds VDD and VSS to its M7
straps, routes to the pins on three edges and times the ports against the
block's models and constraints.

The figures in this reference come from run R19, the layout of release
1.0: one ``make signoff`` from an empty build folder on a clean checkout
of commit ``3504851``, on its layout after the ECO (``10_eco``). Pin
positions, straps and scan chains were read from run R16, one ``make
signoff`` on a clean checkout of commit ``bdb7a45``. R19's databases up to
``9_final`` are equal, byte for byte, to R16's, and its ECO touched no
port or strap and kept the order of every scan chain, so these figures
hold for R19; the tables that use them say R16. R19's ``10_eco`` is equal
to that of run R18, which redid R16's ECO at commit ``caef698``. R19's
whole sign-off run ended SIGNOFF PASS. A section that uses another source
names it. Positions are in um from the lower left corner of the die.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Rectangle
     - Lower left
     - Upper right
     - Size (um)
   * - Die
     - (0, 0)
     - (177.12, 112.32)
     - 177.12 x 112.32
   * - Core
     - (2.16, 2.16)
     - (174.96, 110.16)
     - 172.80 x 108.00

The core carries the 1.6 to 1 aspect, and the die adds a margin of 2.16 um
on every side. The reasons for both are given in the specification,
section Floorplan. The block has no pins on the north edge.

Pins
----

Every signal pin is a 0.024 by 0.084 um shape on the die edge, on M4 on
the west and east edges and on M5 on the south edge. The flow places pins
at least 0.096 um apart and at least 2.16 um from a corner, inside the
regions below, so the order within a region can change from run to run.
The abstract LEF of a run gives the exact positions. The span is the extent
of the pin shapes of a group.

.. list-table:: Pin regions and R16 positions
   :header-rows: 1

   * - Ports
     - Pins
     - Edge, layer
     - Region (um)
     - R16 span (um)
   * - ``tp_rx_*``
     - 71
     - west, M4
     - y 56.16 to 110.16
     - y 56.21 to 62.95
   * - ``tp_tx_*``
     - 72
     - west, M4
     - y 2.16 to 56.16
     - y 27.79 to 56.14
   * - ``hub_dn_*``
     - 145
     - east, M4
     - y 61.56 to 110.16
     - y 61.58 to 96.07
   * - ``sb_*``
     - 15
     - east, M4
     - y 50.76 to 61.56
     - y 50.83 to 61.51
   * - ``hub_up_*``
     - 145
     - east, M4
     - y 2.16 to 50.76
     - y 5.04 to 50.76
   * - ``clk_tp``, ``scan_clk``, ``div_sync``, ``rst_*_n``,
       ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 40
     - south, M5
     - x 80.72 to 100.01
     - x 80.78 to 99.91

The south region is the gap in the south macro row, between the two
macros of the second upstream data pair, so the clock and reset pins sit
next to the clock unit at the root of the trees.

Routing and keep-outs
---------------------

Inside the block, signals use M2 to M7 and clocks M4 to M7. The abstract
LEF obstructs M1 to M7 across the block, so the level above can cross
the block only on M8 and M9 and reaches the pins from outside the die
edge. The margin between die and core holds no cells.

Inside the core, each macro keeps a halo of 1.08 um free of cells, and
each macro column keeps a channel of rows 10.8 um wide on its west side for
its pins. These keep-outs are the block's own and need nothing from the
level above.

Power grid
----------

The grid is made by ``flow/pdn.tcl`` and has no ring. The M7 straps are
the supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - Rails under the rows
   * - M5
     - vertical
     - 0.12
     - 5.4, and 2.7 over the 32x46 macros
     - Mesh, and the joint to the macros' M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - Mesh, 20 straps of each net
   * - M7
     - vertical
     - 0.544
     - 10.8
     - Supply pins, 16 straps of each net

.. list-table:: Supply pins
   :header-rows: 1

   * - Net
     - Layer
     - Strap x (um)
     - Strap y (um)
   * - VDD
     - M7
     - 5.676 + 10.8 k, k = 0 to 15
     - 2.151 to 110.169
   * - VSS
     - M7
     - 4.588 + 10.8 k, k = 0 to 15
     - 2.151 to 110.169

Each strap is 0.544 um wide, and a VSS strap lies 0.544 um west of each
VDD strap. Strap counts and positions were read from the DEF of R16's
``10_eco`` and match R12's. The level above connects every strap from M8,
because the IR-drop figure below assumes an ideal supply at all 16 straps
of each net.

Views
-----

``make views FINAL=10_eco`` writes the hand-off views of a routed layout
into ``build/u3a/views``, and ``make signoff`` makes them for ``10_eco``
beside the sign-off run. ``flow/views.tcl`` runs once for each corner.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - Layout
     - ``u3a.gds``
     - A copy of the layout's GDS, streamed by KLayout from the DEF
   * - Abstract
     - ``u3a.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` in the SS session
   * - Timing model
     - ``u3a.ss.lib``, ``u3a.tt.lib``, ``u3a.ff.lib`` (late) and
       ``u3a.ss.min.lib``, ``u3a.tt.min.lib``, ``u3a.ff.min.lib`` (early)
     - ``write_timing_model``, one corner a session, with the corner's
       parasitics, then corrected as described below
   * - Shift-mode model
     - ``u3a.shift.CORNER.lib`` and ``u3a.shift.CORNER.min.lib`` at SS,
       TT and FF
     - As the functional model, from ``constraints/u3a.model_shift.sdc``
   * - Clock insertion
     - ``u3a.insertion.rpt``
     - The latency of ``clk_tp`` at the port registers of each interface
   * - Netlist
     - ``u3a.v``
     - ``write_verilog``, without fillers and taps
   * - Parasitics
     - ``u3a.ss.spef``, ``u3a.tt.spef``, ``u3a.ff.spef``
     - Copies of the flow's extraction of the layout
   * - Constraints
     - ``u3a.func.CORNER.sdc``, ``u3a.shift.CORNER.sdc``
     - Standalone constraints of each mode at each corner, written by
       ``flow/views_sdc.tcl`` (section Standalone constraints)
   * - Context
     - ``u3a.context.sdc``, ``u3a.shift_context.sdc``
     - Copies of the context for the level above in each mode

Note that the register files have no layout in the kit. The GDS holds them
as empty cells of their own names (``fakeregfile_128x64`` and
``fakeregfile_32x46``), and the level above must merge their layout. The
kit has one set of extraction rules, so the three SPEF files carry the
same parasitics under different corner names.

Timing model and context constraints
------------------------------------

The models are written from ``constraints/u3a.model.sdc``, not from the
functional constraints. It defines CLK_TP on ``clk_tp`` as the only clock
and leaves CLK_PB and CLK_LL out, so every register is clocked from
``clk_tp`` through its root gate and every hub and sideband port gets its
arcs on ``clk_tp``. A clock generated on a gate output has no port to
carry arcs. The file keeps the block's derates and the 5 fF load, has no
driving cell and no uncertainty, and cuts the paths from the reset pins,
so the resets have no arc.

``write_timing_model`` leaves the derates out of its arcs, so the
session corrects the arcs before it writes the models:

* Setup and hold values are replaced by the derated margins, read as the
  slacks of an ideal launch at each input port.
* Each clock-to-output table is shifted so that at the model's load it
  gives the nominal arrival of the session, late in ``u3a.CORNER.lib`` and
  early in ``u3a.CORNER.min.lib``. The level above derates both like any
  cell.

The level above reads ``u3a.context.sdc`` after its own constraints, with
the Tcl variables ``u3a`` (the instance), ``transport_clock`` (its clock
on ``clk_tp``, CLK_TP by default) and ``hub_clock`` (its own divide-by-4,
HUB_LL by default) set first. The context holds ``scan_mode`` and
``scan_en`` at 0 and gives every hub and sideband pin four ``clk_tp``
periods for setup against the hub clock, with the hold check at the edge
that both clocks share, because the registers behind these pins are on
CLK_LL, which ``div_sync`` aligns with the hub's divide-by-4. Paths from
the hub clock into the block take CLK_LL's 107 ps setup uncertainty.
``div_sync`` is a single-cycle ``clk_tp`` path and takes no exception. The
reset pins take no constraint, because the block bounds its own wires to
the synchronizers.

``make check-model`` times each corner's model as a black box inside a
top that joins every port straight through, with the context and the
block's port budgets, and compares every port's setup and hold slack with
the flat block's at the same corner. A model slack must lie within 5 ps
above the flat slack, and no more than 5 ps below the flat slack without
pessimism removal, which the model cannot carry.

.. list-table:: Model slack less flat slack, R19 (the same as R16) (ps)
   :header-rows: 1

   * - Interface
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - Transport (143 ports)
     - +2.7 to +4.1 / -2.1 to -0.2
     - +1.3 to +3.1 / -1.7 to -0.3
     - +0.6 to +2.3 / -1.2 to 0.0
   * - Hub (290 ports)
     - -21.7 to -20.5 / -27.1 to -25.5
     - -15.2 to -13.6 / -18.5 to -16.8
     - -12.0 to -10.6 / -14.0 to -12.6
   * - Sideband (14 ports)
     - -21.7 to -21.3 / -25.7 to -25.5
     - -15.2 to -14.1 / -17.8 to -16.8
     - -12.0 to -10.9 / -13.6 to -12.6
   * - ``div_sync``
     - +3.1 / -1.3
     - +2.4 / -1.2
     - +1.8 / -0.7

All three corners pass. The hub and sideband models read 10.6 to 27.1 ps
below the flat block, within the allowance for the flat analysis's
pessimism removal.

.. list-table:: Latency of ``clk_tp`` at the port registers, R19 (ps)
   :header-rows: 1

   * - Interface
     - Registers
     - SS min / mean / max
     - TT mean
     - FF mean
   * - Transport
     - 143
     - 273.5 / 279.0 / 286.7
     - 215.4
     - 183.2
   * - Hub
     - 440
     - 260.3 / 270.4 / 291.0
     - 208.1
     - 176.2
   * - Sideband
     - 14
     - 283.7 / 287.3 / 290.6
     - 223.8
     - 191.7
   * - ``div_sync``
     - 1
     - 287.4
     - 224.4
     - 192.9

The shift-mode model is written with ``scan_mode`` at 1 and ``scan_en``
free, on SCAN_CLK. It has setup and hold arcs on ``scan_in`` and
``scan_en`` and clock-to-output arcs on ``scan_out``, all on ``scan_clk``,
and no arc on a functional pin or from ``scan_en`` to ``scan_out``. The
level above reads ``u3a.shift_context.sdc`` in shift mode, which holds
``scan_mode`` at 1. Both models read their margins with the edge of the
block's driving cell at each input, and the early models give each input
its lowest load. ``make check-model`` checks the shift model against the
flat block with ``scan_en`` freed and given the 3,333 ps budget of
``scan_in``, on the scan ports alone. In run R21 every port of both models
lay within 4.1 ps of the flat block, apart from the hub and sideband
pessimism removal above.

Standalone constraints
----------------------

``u3a.func.CORNER.sdc`` and ``u3a.shift.CORNER.sdc`` hold every clock,
case analysis, derate, drive, load and exception of the mode, and every
port delay as a number. A delay is its budget plus the clock arrival at
the block's reference register at that corner, the late arrival for a
``-max`` delay and the early one for a ``-min`` delay. The hub and
sideband delays count from ``CLK_LL_PORTS``, a virtual clock with
CLK_LL's period, waveform and uncertainty, because a delay on the
generated clock would earn pessimism removal on its source path inside the
block. The shift files hold the test enables of the clock gates at 0,
because OpenSTA passes no rising edge through an ICG whose SE is held at
1. A timer that passes the clock through such a gate may drop those lines.

``make check-sdc`` reads the kit's Liberty, the register files' Liberty,
``u3a.v``, the corner's SPEF and each file in a plain sta session, with no
database and no helper file. Every port's setup and hold slack must lie
between sign-off's without pessimism removal and sign-off's own, within
0.5 ps, and a file that sources anything fails. The written delays start
from no clock pin, so the pessimism removal on the block's clock path to
the reference register is lost, as it is at the level above. In run R21
the loss was 24.5, 16.5 and 12.7 ps at SS, TT and FF on the hub and
sideband ports and nothing elsewhere, and the whole block's worst setup
and hold slack equalled sign-off's to 0.01 ps in both modes at every
corner.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ps)
     - Relation
     - Uncertainty, setup / hold (ps)
   * - CLK_TP
     - port ``clk_tp``
     - 888.889
     - Master
     - 27 / 8
   * - CLK_PB
     - root gate in the block
     - 1,777.778
     - Divide-by-2 of CLK_TP, edges 1, 2 and 5
     - 53 / 8
   * - CLK_LL
     - root gate in the block
     - 3,555.556
     - Divide-by-4 of CLK_TP, edges 1, 2 and 9
     - 107 / 8
   * - SCAN_CLK
     - port ``scan_clk``
     - 10,000
     - Shift mode only
     - 300 / 8

CLK_TP, CLK_PB and CLK_LL rise together at every CLK_LL edge. The hub
side of the level above runs its own divide-by-4 of the same CLK_TP, and
``div_sync`` tells the block where its edges are. The pin is high for one
CLK_TP cycle in the cycle before a hub CLK_LL rising edge. The hub ports
are then timed as CLK_LL paths on both sides.

The trees of all three clocks are built to one latency. In R19 (as in R16) the mean
arrival at the registers is 290.8, 288.3 and 287.0 ps (CLK_TP, CLK_PB,
CLK_LL) at SS, 220.9, 221.9 and 219.1 ps at TT, and 184.9, 188.0 and
184.6 ps at FF. The port budgets count from this mean arrival, so the
clock tree of the level above treats ``clk_tp`` as a sink with this
latency, which the models give as the clock tree path of ``clk_tp`` and
the insertion report gives for each interface.

Port budgets
------------

Each budget is the part of the capture period that the level above may
use outside the block, set as the maximum input or output delay from the
mean clock arrival at the block's registers. The minimum delay is 0 on
every port, so inputs may change at the clock edge and outputs need no
hold time outside the block.

.. list-table:: Functional mode
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - Transport
     - ``tp_rx_*``, ``tp_tx_*``
     - CLK_TP
     - 360
     - 360
   * - Divider sync
     - ``div_sync``
     - CLK_TP
     - 400
     -
   * - Hub
     - ``hub_dn_*``, ``hub_up_*``
     - CLK_LL
     - 1,600
     - 1,600
   * - Sideband
     - ``sb_*``
     - CLK_LL
     - 1,950
     - 1,950

Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF in
the block's timing. Every output is driven from a register, and every
input of a clocked interface is captured in a port register before any
logic, except ``hub_dn_ready``, which the block answers in the cycle it
sees it. ``tp_rx_valid`` also enables the clock gate of the transport
word registers, whose clock arrives earlier than the registers' by the
gate's subtree, so its setup check at that gate is the tighter one. The resets ``rst_tp_n``, ``rst_pb_n`` and ``rst_ll_n`` are
asynchronous and have a maximum delay of 888.889 ps from the pin to their
synchronizers, with no hold check.

In shift mode the functional ports keep these budgets, counted from
SCAN_CLK, because the tester holds them while the chains shift.
``scan_in`` and ``scan_out`` get 3,333 ps each, a third of the SCAN_CLK
period.

Reset
-----

Each domain has its own active-low reset pin, synchronized on the
free-running CLK_TP branch, so ``clk_tp`` must run while a reset is
asserted or released. A pulse on a pin must last at least two CLK_TP
cycles. At power-up the level above does the following:

1. With ``clk_tp`` running, hold ``rst_tp_n``, ``rst_pb_n`` and
   ``rst_ll_n`` low together.
2. Release the three pins.
3. Send one ``div_sync`` pulse. CLK_PB and CLK_LL stay in reset after
   their pins rise until the divider has taken a pulse, because the phase
   counter is not yet aligned with the hub.
4. Wait for ``tp_rx_credit_reset`` and ``tp_tx_credit_reset`` to fall.
   They fall one CLK_TP cycle after the last domain reset.

The flag that the divider has taken ``div_sync`` is cleared only while all
three reset synchronizers assert, so a reset of one domain alone needs no
new pulse. A single-domain reset is applied by pulsing its own pin with
the others high. Its effect on the buffers, queues, credits and the hub
link is given in the specification, section Resets. While any domain is
in reset, both credit reset outputs are high and every port into the
domain holds its transfer qualifiers inactive (``hub_up_ready`` is 0
while CLK_PB or CLK_LL is in reset).

First access after reset
~~~~~~~~~~~~~~~~~~~~~~~~

After a reset ends, the hub ports and the sideband serve a transfer in the
first CLK_LL cycle. The transport ports serve one once credits are
exchanged:

* Downstream, the block returns its first credit in the third CLK_TP cycle
  in which ``tp_rx_credit_reset`` is low, and then one credit a cycle,
  header credits before data credits before control credits. The router
  sends nothing while ``tp_rx_credit_reset`` is high.
* Upstream, the router grants its initial credits again once
  ``tp_tx_credit_reset`` falls. The credit check and the send grant of an
  upstream packet take one CLK_TP cycle.

A configuration request from the router needs a control credit, so the
first one can be sent after the 32 header and four data credits have been
returned. The link-state engine starts in Rx.Detect after a CLK_LL reset,
so headers flow to the hub once the link has reached U0. The bench runs
each reset alone in mid-traffic (``reset_tp``, ``reset_pb`` and
``reset_ll``) and the divider sync cases (``div_sync``), and all four pass
on the RTL and on both netlists of R16 and of R19.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Shift
     - Function
   * - ``scan_mode``
     - 1
     - Selects ``scan_clk`` at the root, opens every root and macro clock
       gate and bypasses the reset synchronizers. 0 in functional mode.
   * - ``scan_en``
     - 1
     - Puts every scan flop on its scan input
   * - ``scan_clk``
     - 100 MHz
     - Shift clock (SCAN_CLK)
   * - ``scan_in[15:0]``
     - data
     - Chain inputs
   * - ``scan_out[15:0]``
     - data
     - Chain outputs, 0 while ``scan_en`` is 0

In functional mode the level above ties ``scan_mode`` and ``scan_en`` to
0, and neither is timed. In shift mode ``scan_mode`` is held at 1 for the
whole test and is not timed, while ``scan_en`` changes between shift and
capture and must meet the shift-mode model's setup and hold on
``scan_clk``, as ``scan_in`` does.

With ``scan_mode`` at 1 the dividers are bypassed, so every flop shifts on
SCAN_CLK. The reset pins then act on the domain registers directly and are
held steady while the chains shift. Each chain starts with an AND of its
``scan_in`` and ``scan_en`` and ends with an AND of its last flop and
``scan_en``. Only shift is a timed mode, so capture is not checked.

The chains hold 9,202 flops. The twelve flops of the three reset
synchronizers are left out. Each flop drives the next from QN, so a chain
with an odd number of flops delivers the complement of what was shifted
in. Chains are stitched after placement, so their lengths can change from
run to run, and the clock tree stage orders each chain again
(``build/u3a/6_1_cts.chains`` lists them as they then stand).

.. list-table:: R16 chains
   :header-rows: 1

   * - Chains
     - Clock branch
     - Flops each
     - Inverted chains
   * - 0, 1
     - CLK_TP, free-running
     - 400, 399
     - 1
   * - 2
     - CLK_TP, gated
     - 204
     - none
   * - 3 to 9
     - CLK_PB
     - 607
     - all seven
   * - 10 to 15
     - CLK_LL
     - 658 or 659
     - 12, 14

A full load of the longest chain takes 659 SCAN_CLK cycles. ``make
scan-shift`` shifts 64 bits through every chain of the final netlist and
compares them (R19: 16 chains, 723 cycles, pass).

Spare cells
-----------

From release 1.2 the block carries clusters of spare cells in the base
layers, so that a fix after the base masks changes metal and vias only
(Specification, section Spare cells). Each cluster holds two SDFHx1 scan
flops, four INVx1, one BUFx2, two NAND2x1, two NOR2x1, one NAND3x1, one
NOR3x1, one each of AO21x1, OA21x2, AOI21x1, OAI21x1, AO22x1, OA22x2,
AOI22x1 and OAI22x1, one XOR2x2 and one XNOR2x2, all RVT, with a TIELOx1
and a TIEHIx1 that tie its inputs. Release 1.2's layout (run R29) holds 55
clusters: 1,265 spares (110 SDFHx1, 220 INVx1, 110 each of NAND2x1 and
NOR2x1, and 55 of every other kind) and 110 tie cells, 167.6 um2 in all.
The netlist counts them as cells, so the block holds 49,231 cells where
release 1.0.1 held 47,856.

The clusters stand on a checkerboard of 15.12 um in the middle band and
the row ends, with one more at the control registers of the clock unit,
the link-state engine, the configuration unit and each header buffer.
Every point of the core outside the macros and their pin channels lies
within 17 um of a spare of every kind. None stands in a macro halo, in a
pin channel or on the sites under an M5 strap. ``build/u3a/5_spares.rpt``
lists each cluster with its centre, area and tie loads, and
``build/u3a/5_spares.cells`` the place of each spare.

.. list-table:: Spare names
   :header-rows: 1

   * - Object
     - Name
   * - Spare cell
     - ``spare_NN_KIND_n`` (``spare_07_NAND2x1_1``)
   * - Tie cells
     - ``spare_NN_tielo``, ``spare_NN_tiehi``
   * - Tie nets
     - ``spare_NN_lo``, ``spare_NN_hi``

Inputs of the NOR, XOR and XNOR gates, AO21, AOI21, AOI22 and OAI22 are
on the high tie, and all other inputs on the low tie, the flops' CLK, D,
SI and SE among them. Outputs are open. Every spare is fixed, and the gates, the ties and the tie nets
are marked do-not-touch, so that the flow's buffering, sizing and repair
leave them alone. The flops are not marked, because the clock tree
builder stops at a marked flop.

An ECO takes a spare into use in the layout database as follows:

1. Clear the do-not-touch mark of the spare and of the tie nets that its
   inputs are on. OpenDB refuses to disconnect a pin from a marked net.
2. Disconnect the inputs from the tie nets, and connect the inputs and the
   output to the fix's nets. A tie net whose last load is taken keeps its
   tie cell, which then drives nothing.
3. For a flop, connect CLK to the clock leaf net of the registers that it
   joins, SE to the ``scan_en`` net of a neighbouring chain flop, and
   splice SI and QN into that chain. A flop left out of the chains costs
   its own stuck-at faults only.
4. Disconnect every cell that the fix leaves without a load, tie its
   inputs to the nearest cluster's ties as a spare's are, and mark it
   do-not-touch. It stays in the base layers as a spare of its kind.
5. Remove the wires of every net that loses a pin and route those nets
   alone, holding all other wiring. A net that only gains pins keeps its
   wire and gets a branch from the new pins to it. Then fill and extract
   again. Cells, fill and the layers below M1 stay as they are.

SDFHx1 has no reset, so a flop taken into use that needs one gets it from
spare gates.

Release 1.3's layout (run R34) has 57 clusters of 25 spare cells, 1,425
cells in 173.7 um2, all of them free. Release 1.2.1's ECO (run R33) took
18 of release 1.2's spares, and its fix is in release 1.3's RTL.

The netlist names the spares, so a comparison of the ECO's netlist with
the base netlist shows the rewired spares as changed connections and no
added cell.

Power and IR drop
-----------------

The specification limits the static IR drop to 2% on each rail and
assumes 1.5 mW for each 128x64 register file and 0.5 mW for each 32x46
register file, 16 mW for the 16 macros.

Sign-off measures the drop with ideal supplies at the 16 M7 straps of each
net, at 0.7 V, with the power of every instance over its own run of the
sustained workload at TT. Each register file takes the power that its
typical Liberty gives over the workload, with the specification's assumed
power added on top. R19 reads 66.0 mW in all. Of this the register files
take 54.4 mW, which is 2.40 mW each from the Liberty plus the assumed
power, so 3.90 mW for each 128x64 and 2.90 mW for each 32x46 macro.

.. list-table:: Static IR drop, R19 (the same as R16)
   :header-rows: 1

   * - Rail
     - Drop
     - Worst point
   * - VDD
     - 1.24% (8.67 mV)
     - ``dn_header_buffer.column[1]``, (120.98, 101.90)
   * - VSS
     - 0.99% (6.91 mV)
     - ``dn_header_buffer.column[3]``, (139.98, 101.14)

The drop of the level above up to the M7 straps adds to these figures, so
the chip's budget must leave the block its share.

Idle power
----------

The specification bounds the cell power in emulated U2 with no traffic at
15% of the power of the sustained workload. ``make idle-power`` measures
both on the final netlist with its parasitics at the typical corner and
prints the share with a breakdown.

Both windows come from the self-checking bench, run on the routed netlist:

* Workload (``+test=workload``). After bring-up, the router model sends
  1,024-byte DPPs back to back with every eighth packet a header alone,
  and the hub model does the same upstream. The window opens at a CLK_LL
  edge 400 CLK_LL cycles after the traffic starts and lasts 2,400 CLK_LL
  cycles (8,534 ns). Both directions carry 36.00 Gbps in it.
* Idle (``+test=idle``). After bring-up and six packets in each direction,
  the hub model sends LGO_U1. The block accepts it (CONTROL bits 1 and 2
  are set at reset), enters U1 after LPMA and moves to U2 after
  U2_TIMEOUT (256 CLK_LL cycles). With CONTROL bit 4 set at reset, the
  link-state engine then requests idle, and the clock unit turns off the
  gated CLK_TP branch, the CLK_PB gate and the four CLK_LL macro gates.
  The window opens 8 CLK_LL cycles after the entry into U2 and lasts
  1,500 CLK_LL cycles (5,334 ns), with no traffic on either side.

The netlist (``10_eco.v``) is simulated by Verilator at zero delay, with
the kit cells' functions taken from their Liberty and the register files
from the bench's models. A wrapper dumps every net and cell pin of the
netlist over the window alone. OpenSTA then reads the routed database, the
functional constraints with propagated clocks, the flow's TT parasitics
(``10_eco.tt.spef``) and the TT Liberty (0.70 V, 25 C), with the register
files' typical view, and annotates each window's activity.

The breakdown assigns every cell to one group. A cell that drives a clock
net belongs to that clock's network (tree buffers, root and macro gates,
and the gates that synthesis inserted). Any other cell goes with the
clock that launches the paths at its outputs, or to the crossing logic
when more than one clock does. Leakage is kept apart in its own rows.

.. list-table:: Idle power, R34 at TT
   :header-rows: 1

   * - Group
     - Cells
     - Workload (mW)
     - Idle (mW)
   * - CLK_TP clock network
     - 260
     - 1.312
     - 0.671
   * - CLK_PB clock network
     - 864
     - 2.967
     - 0.001
   * - CLK_LL clock network
     - 1,021
     - 1.200
     - 0.496
   * - CLK_TP logic
     - 2,829
     - 1.131
     - 0.316
   * - CLK_PB logic
     - 23,144
     - 4.310
     - 0.000
   * - CLK_LL logic
     - 15,926
     - 1.219
     - 0.195
   * - Crossing logic
     - 1,935
     - 0.127
     - 0.000
   * - Unclocked cells
     - 2,929
     - 0.000
     - 0.000
   * - Leakage of the cells
     - 48,908
     - 0.133
     - 0.154
   * - Cells
     - 48,908
     - 12.400
     - 1.833
   * - Register files, dynamic
     - 16
     - 36.317
     - 0.000
   * - Leakage of the register files
     - 16
     - 2.062
     - 2.062
   * - Total
     - 48,924
     - 50.779
     - 3.896

The cells take 14.8% of their workload power in idle, against the limit
of 15%. The register files are left out of both windows, since the
specification bounds the cells' power and the files' typical-only model
puts 72% of the workload's power into them. With them the design takes
3.896 against 50.779 mW (7.7%). In idle the free-running CLK_TP branch
and the CLK_LL tree take most of the cells' power. The transport word
registers on the free branch load only with ``tp_rx_valid`` behind a
register-bank clock gate, which takes their clock pins out of idle;
before that, R19's layout gave the cells 1.881 against 12.286 mW (15.3%).

The script fails when fewer than 99% of the pins take their activity from
the dump. Runs up to R12 dumped no net or cell whose name begins with an
underscore, which is most of the synthesized logic, and the power tool
estimated the activity of those pins from the cells' inputs. That
estimate put 35.9 mW into the workload's logic, so R12 reported 3.981
against 79.749 mW (5.0%). The full dump gives 3.978 against 50.758 mW
(7.8%) on R12's ``10_eco``.

Power at the typical corner from the zero-delay activity leaves out
glitches, and the register files' part rests on their typical-only
model, so both totals are estimates.

Estimates from the register-file model
--------------------------------------

The register files have one typical Liberty view, which serves every
corner with a derate of 10% on its delays and checks (55 ps of hold at
the macro inputs). These figures rest on it and are estimates:

* Setup and hold on every path into or out of a register file, at SS and
  FF.
* The power of the workload and of idle, the idle share and the static
  IR drop, of which the macros make up most.
* The macro clock pins' load in the clock trees, and so the macro clock
  arrival in the skew figures.

The transport arcs of the block's timing model do not depend on it,
because every transport port path starts or ends at a port register.

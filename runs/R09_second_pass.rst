R09: second pass from the power grid, with the R08 misses mended
================================================================

The second pass of the flow, from the power grid to GDS, the scripted ECO
and the whole sign-off run. Synthesis and the floorplan are those of R08
(RTL of ``b23449b``), so their figures repeat exactly. The flow is that of
``8661a19`` up to GDS, and of ``005490d`` for the ECO and sign-off.

Changes since R08
-----------------

Each change answers a miss of the R08 sign-off run.

.. list-table::
   :header-rows: 1

   * - R08 miss
     - Cause
     - Change
   * - IR drop 2.06% on VDD at the north header macros
     - A header macro is 6.08 um wide, so the 5.4 um M5 mesh leaves a
       single strap of a net on some of them. On
       ``dn_header_buffer.column[3]`` all 4.14 mA of VDD ran along 2.33 um
       of the macro's M4 pin into one M5 strap, through 11 V4 and 3 V5
       vias.
     - The header macros get a macro grid of their own with M5 straps at
       2.7 um and M4-M5 and M5-M6 connections (``flow/pdn.tcl``). A
       sign-off ``ir`` run on the R08 layout with the grid rebuilt read
       1.24% on VDD and 0.99% on VSS.
   * - Clock pin slew 62.8 ps at TT
     - The tree builder left the leaf buffer of 16
       ``encap.fifo_rows[1]`` registers about 30 um east of them, and 45 leaf
       buffers more than 15 um from their registers.
     - ``flow/cts.tcl`` moves a leaf buffer that stands more than 10 um
       from the middle of its registers onto that middle before the
       branches are balanced (71 buffers).
   * - 35 ports without a buffer, 48 slew pins, 3 slew pins on the
       macro clock gates' test enables
     - Scan stitching connects the scan ports after the flow's repairs,
       the reset pins go straight to their synchronizers, and
       ``repair_design`` skips nets that case analysis holds constant
       (``scan_mode``).
     - ``flow/scan.tcl`` buffers every port that meets logic (257 at that
       stage). Placement and global route release ``scan_mode`` as well
       as ``scan_en`` while slew is repaired, and global route repairs
       slew with a 20% margin.
   * - Shift-mode hold -51.7 ps from the scan inputs
     - No session before routing timed the scan ports.
     - The last repair session before routing runs in shift mode, with
       the clock gates' test enables held at 0 so that OpenSTA clocks the
       gated registers: -21.3 ps before, +16.6 ps after (165 cells).
   * - 64 nets open after the ECO
     - The ECO's incremental global route knows only the nets that
       existed when it started, so the nets that the ECO's first session
       made got no guides, and the detailed router left them.
     - The ECO's edit sessions (shift-mode repair, setup at SS, hold at
       FF) only edit and legalize, and a last session
       (``flow/eco_route.tcl``) routes the whole block globally again with
       the flow's settings and then runs the detailed router. On the R08
       ECO database this gave guides to 167 of the 167 nets without wire,
       against none with the incremental route.

The R08 record gives 35 minutes for the ECO's detailed route; the router's
own log of that run ends at 1 h 10 min 30 s of wall time.

Flow to routing
---------------

.. list-table:: Slack (ps) at the end of each stage
   :header-rows: 1

   * - Stage
     - CLK_TP setup
     - CLK_PB setup
     - CLK_LL setup
     - Hold (worst)
     - Cells added
   * - tree built, SS
     - +112.8
     - +112.4
     - +7.1
     - -28.4
     -
   * - repair at SS
     - +112.8
     - +112.4
     - +7.1
     - +5.3
     - 221
   * - hold repair at FF, 20 ps margin
     - +328.6 (FF)
     - +424.5 (FF)
     - +409.3 (FF)
     - +19.7 (FF)
     - 4,578
   * - shift mode, FF
     -
     -
     -
     - +16.6 (FF, SCAN_CLK)
     - 165
   * - global route, before repair
     - +66.8
     - -77.3
     - -16.5
     - +48.1
     -
   * - global route, after repair
     - +67.6
     - +1.1
     - +4.9
     - +48.1
     - not counted

Global routing ends with no overflow. The clock latency at SS is 285 to
292 ps on average by domain, with 78.3 ps of spread across crossing
registers and macro pins on placement parasitics (R08: 78.3 ps, and
61.4 ps once routed).

Detailed route took 1 h 23 min of wall time at 12 threads (15 h 2 min of
CPU time, 20.3 GB peak) and ended with no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12589.   (first pass)
   [INFO DRT-0199]   Number of violations = 1382.
   [INFO DRT-0199]   Number of violations = 602.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 395320 um.
   Total number of vias = 515941.

Sign-off checks on the routed layout
------------------------------------

Before the ECO, ``signoff run --only parasitics,clocks,ir,electrical`` on
``9_final`` showed which R08 misses this pass had mended. The pending
list still held the R08 rows, so each check that passed names its row:

.. code-block:: text

   FAIL  parasitics   3 of 4 items passed     (pending/*: nothing fails under the row)
   FAIL  electrical   13 of 15 items passed   (pending/slew/func/SS, slew/shift/SS: nothing fails)
   FAIL  ir           2 of 3 items passed     (pending/drop/VDD: nothing fails)
   OPEN  clocks       11 of 13 items passed
           fail slew/func/TT: 74.617 ps (at most 60), encap.carry[23]_reg/CLK; 1 of 9284 pins over

IR drop, the slew limit and the parasitics pass. Clock slew at TT is
over at one pin instead of six, and by more: ``encap.carry[23]_reg`` is
the far register of a leaf net whose 11 registers spread from 39 to 60 um
in x around its buffer at 48 um (16.5 fF of wire). The leaf buffer stands
at the middle of its registers, so the move of this pass does not reach
it; a limit on a leaf cluster's extent would.

ECO
---

Setup at SS with sign-off's parasitics was +85.7 / +20.1 / +16.5 ps
(CLK_TP / CLK_PB / CLK_LL), better than global route's estimate, so the
setup session changed nothing. Functional hold at FF was +5.9 ps and
shift-mode hold +5.9 ps, both above the ECO's 2 ps margin, so neither
hold session added a cell.

Slew took three attempts. With the 10% margin of R08, ``repair_design``
buffered 9 nets, none of them over the limit in sign-off's electrical
check of ``9_final``; that ECO was stopped before routing. Without the
margin it buffered one net (``encap.db_rd_slot[0]``), and the ECO's
detailed route stopped after 55 minutes, at the start of its third pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 659.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin encap.fifo_rows\[3\]\[41\]_reg/SI does not have access point

OpenSTA's own count with the extracted parasitics (``report_check_types
-max_slew`` and ``sta::max_slew_violation_count``) found no slew miss on
``9_final`` in either state of the test ports, so ``repair_design`` had
estimated that net afresh. The ECO now counts slew misses with the
extracted parasitics first and repairs only when there is one. It found
none, added no cell, and its routing session found no net without wire,
so ``10_eco`` has the cells and wires of ``9_final``; the finishing step placed
its fill again and wrote its GDS, netlist and parasitics.

The routing session still has no answer to DRT-1231, which the router
raised on a pin of a net that the ECO had not touched. Destroying that
net's wires and routing again is the known remedy; it is not scripted
yet.

Whole sign-off run on the ECO's layout
--------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit ``005490d`` found every
stage up to ``10_eco`` current, extracted ``9_final`` again (SPEF
unchanged, so the ECO did not run again), and ran ``signoff run
signoff/u3a.toml -D final=10_eco --record`` at 8 cores with the views and
the own checks beside it. It ended:

.. code-block:: text

   OPEN  clocks       11 of 13 items passed, 1197 s
           fail slew/func/TT: 74.617 ps (at most 60), encap.carry[23]_reg/CLK; 1 of 9284 pins over
           fail slew/shift/TT: 74.617 ps (at most 60), encap.carry[23]_reg/CLK; 1 of 9284 pins over
   OPEN  mutants      1 of 2 items passed, 1373 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   OPEN  rtl          4 of 6 items passed, 2103 s
           fail outputs: 4 of 227 outputs differ from the RTL: hub_dn_lcmd_type[0], ...
           fail registers: 2870 of 9443 registers' next states differ from the RTL
   PASS  faults       6 of 6 items passed, 836 s
   SIGNOFF OPEN u3a (not signed off): 26 passed; open: mutants, rtl, clocks;
     not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed, among them slack (42 of 42), electrical, ir,
drc (deck on 44 of 216 windows), lvs, routing, parasitics, equiv,
gatesim (24 of 24), crossings and sdc. The own checks, run beside it on
``10_eco``, all passed:

.. code-block:: text

   CLOCKS PASS at ss / tt / ff
   SLVT PASS: 1678 of 51740 cells, 3.2% against 32%
   UTILIZATION PASS: 53.5% at the floorplan against 54%, 60.6% on the final layout
   SCAN SHIFT PASS: 16 chains, 64 bits compared on each, 734 cycles
   FOUR-STATE PASS
   IDLE POWER PASS: 3.982 mW in emulated U2 against 79.195 mW in the workload, 5.0% of 15%

.. list-table:: R08 against R09, sign-off on ``10_eco``
   :header-rows: 1

   * - Figure
     - R08
     - R09
   * - Setup, SS (ps)
     - +8.9
     - +16.5
   * - Hold, FF, functional / shift (ps)
     - +6.9 / +4.0
     - +5.9 / +5.9
   * - IR drop, VDD / VSS
     - 2.06% / 1.70%
     - 1.24% / 0.99%
   * - Clock pins over 60 ps at TT
     - 6 (62.8 ps)
     - 1 (74.6 ps)
   * - Slew pins over 320 ps at SS
     - 3
     - 0
   * - Open nets
     - 64
     - 0
   * - Spread at crossing registers and macro pins, SS / TT / FF (ps)
     - 61.4 / 57.5 / 57.7
     - 63.2 / 58.9 / 59.0
   * - Cells, routed
     - 51,500
     - 51,740
   * - Cell area (um2)
     - 8,080
     - 8,107
   * - Wire (um)
     - 392,285
     - 395,321
   * - Power, TT (mW)
     - 66.0
     - 66.0

``runs/signoff.csv`` holds this run's figures. The picture is
``R09_final.png``.

Still open
----------

* One clock pin over the TT slew limit (above).
* ``rtl``: the cause is Yosys's memory pass, which folds ordinary
  registers into the read ports of small register arrays and of case
  tables that it maps as ROMs, and widens ``decap.parsed_count``. A
  scratch run that maps those to flops before the generic passes, with
  the constant 16-lane term taken out of ``encap.token1_complete``,
  passed the ``rtl`` check on a synthesized netlist (227 of 227 outputs;
  15 of 30,291 points rest on random runs). It needs a new pass from
  synthesis and has not been through layout.
* Mutants, 25 of 30 against 26. A third attempt found no test that the
  specification supports: four survivors change no port, and survivor 2
  (the ``tp_rx`` lane register reloaded at every edge) changes port
  timing, which R04 did not say. In about one of 72 header arrivals just
  after a configuration read in emulated U2, it delays ``sb_lfps_send``
  and the U2 exit by one CLK_LL cycle, a latency that no document fixes.
* The ECO's routing step does not handle DRT-1231.

R12: fifth pass from an empty build folder, hold met by faster clock cells
==========================================================================

One ``make signoff SIGNOFF_FLAGS=--record``, started at 13:17 UTC in an
empty build folder on a clean checkout of ``4bd4a81``: synthesis,
floorplan, power grid, placement, scan, clock trees and repair, global and
detailed route, fill and GDS, sign-off's extraction, the scripted ECO and
the whole sign-off run in both modes at SS, TT and FF, with the views and
the own checks beside it. It ran in one call and ended at 16:19 UTC
(3 h 02 min) with SIGNOFF OPEN: 28 checks passed, one open (mutants, on
its row of ``signoff/pending``). The checkout was not changed while it
ran. For its first 23 minutes (synthesis to the clock trees) the test
command ran beside it on another clone.

Change since R11: hold misses met without a route (``e2fc3ca``)
---------------------------------------------------------------

R11 traced R10's one shift-mode hold miss at FF (``scan_in[3]`` to
``encap.fifo_rows[3][116]_reg/SI``, -1.0 ps) and its ECO buffered it, but
the detailed route of that one buffer passed over the whole block for
about an hour a try and stopped twice on DRT-1231. The ECO's hold steps
now first take the cells of the capturing register's gated clock branch
(its clock buffers up to and including the clock gate above them) to
their faster threshold twin, one step at a time
(``speed_capture_branches`` in ``flow/eco_steps.tcl``, called before
``repair_timing -hold`` in the FF shift-mode session and in the
functional FF hold session). A swap keeps the footprint, the pins and the
wires, so nothing has to be routed. A swap is kept only if the endpoint
gains, no endpoint joins those below the 2 ps margin and the worst hold
slack does not fall. The registers behind the same gate get their clock
earlier too, which moves the paths that they launch and capture; the
swap judges hold only (below). What is left goes to ``repair_timing``.
The routing session routes only when a net has no wire.

Flow to ``9_final``
-------------------

The stages to ``9_final`` have the same inputs in content as R10's and
R11's, and give the same figures: the detailed route counted the same
violations pass by pass, and sign-off reads on ``10_eco`` the same wire
length, cell area and cell count as on R10's (394,774 um, 8,088 um2,
51,627 cells; neither ECO added a cell, this one swapped two where R10's
swapped one). The files were not compared byte for byte with R10's,
whose build folder is gone.

.. code-block:: text

   7_grt.rpt, slack at SS with global-route parasitics
   before repair  CLK_LL setup -16.8 ps, CLK_PB -203.3 ps, CLK_TP +39.8 ps
   after repair   CLK_LL setup +14.6 ps, CLK_PB +20.4 ps, CLK_TP +39.8 ps; hold +43.9 / +45.4 / +34.5 ps
   7_grt.log      Total  2490970  691637  27.77%  0 / 0 / 0   (overflow)
   8_route.log    [INFO DRT-0199]   Number of violations = 13002.  (first pass)
                  ... 1436, 696, 16, 1, 1, 0.
                  [INFO DRT-0267] cpu time = 14:35:08, elapsed time = 01:19:30, memory = 16418.86 (MB), peak = 20340.60 (MB)

Times: synthesis to the end of global route 27 minutes (13:17 to
13:44), detailed route at 12 threads 1 h 23 min (13:44 to 15:08), fill,
GDS and sign-off's extraction of ``9_final`` 7 minutes, the ECO 12
minutes (15:15 to 15:27, its routing session under a second), and the
whole sign-off run with the views and own checks 52 minutes at 8 cores
(15:27 to 16:19).

ECO sessions
------------

Against sign-off's parasitics of ``9_final``, one corner a session
(``build/u3a/10_*.rpt``):

.. code-block:: text

   clock, TT:  worst clock pin slew: 38.5 ps, 0 nets to split
   shift, SS:  slew misses with sign-off parasitics: 1
                 tp_rx.rx_lane_data[15]_reg/SI: driver tp_tx.lane1_data\[17\]_reg from SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L
               slew misses after the threshold swaps: 0
               hold below 2 ps, capture branches taken to faster cells: swaps kept: 0
               SCAN_CLK  hold  WNS     29.5 ps
   shift, FF:  SCAN_CLK  hold  WNS     -1.0 ps  TNS       -1.0 ps   (before)
               hold below 2 ps, capture branches taken to faster cells:
                 encap.fifo_rows[3][116]_reg/SI: _65443_ from ICGx2_ASAP7_75t_R to ICGx2_ASAP7_75t_L, hold -0.99 -> 1.86 ps
                 encap.fifo_rows[3][116]_reg/SI: _65443_ from ICGx2_ASAP7_75t_L to ICGx2_ASAP7_75t_SL, hold 1.86 -> 3.65 ps
               swaps kept: 2
               after the shift-mode ECO, 0 cells added, 0 nets to route again
               SCAN_CLK  hold  WNS      3.6 ps  TNS        0.0 ps   (after)
   setup, SS:  CLK_LL / CLK_PB / CLK_TP setup +15.8 / +41.0 / +65.3 ps, 0 cells added
   hold, FF:   CLK_LL / CLK_PB / CLK_TP hold +5.6 / +4.2 / +6.1 ps; swaps kept: 0; 0 cells added
   route:      nets without wire after the edits: 0

The same reports came from the trial of this ECO on R10's ``9_final``
before ``e2fc3ca`` was committed; the run repeats them from an empty
build folder.

Whole sign-off run on ``10_eco``
--------------------------------

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 355 s
   PASS  electrical   13 of 13 items passed, 415 s
   PASS  slack        42 of 42 items passed, 421 s
   PASS  clocks       13 of 13 items passed, 948 s
   PASS  routing      6 of 6 items passed, 1068 s
   PASS  drc          3 of 3 items passed, 1296 s
   PASS  ir           2 of 2 items passed, 1399 s
   OPEN  mutants      1 of 2 items passed, 1436 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  rtl          7 of 7 items passed, 2129 s
   PASS  faults       6 of 6 items passed, 959 s
   SIGNOFF OPEN u3a (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

The other passes: lock, design, bench, coverage, gatesim, size, equiv,
structure, crossings, placement, macros, grid, power, parasitics,
corners, sdc, constrained, exceptions, goals. Worst paths from
sign-off's timing (``timing/<mode>/<corner>/sta.tsv``), slack in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack
     - Endpoint, from
   * - func, SS, setup
     - +15.8
     - ``quiet_ll_reg/D`` from ``tp_rx.rd_ptr[1]_reg``
   * - func, SS, setup, next
     - +41.0
     - ``encap.tx_data[94]_reg/D`` from ``encap.fifo_rd[0]_reg``
   * - func, TT / FF, setup
     - +238.9 / +317.6
     - FF: ``tp_rx.port_data[61]_reg/D`` from ``tp_rx_data[61]``
   * - func, FF, hold
     - +4.2
     - ``encap.prev_chunk[26]_reg/SI`` from ``encap.prev_chunk[53]_reg``
   * - func, FF, hold, next
     - +5.6
     - ``up_data_buffer.slot_pair[1].memory_lo.memory/wdata_in[9]`` from ``up_data_buffer.wr_data_q[9]_reg``
   * - func, SS / TT, hold
     - +38.0 / +18.2
     - SS: ``dn_data_buffer.wr_data_q[54]_reg/SI`` from ``decap.final_zero_bytes[0]_reg``
   * - shift, FF, hold
     - +3.6
     - ``encap.fifo_rows[3][116]_reg/SI`` from ``scan_in[3]`` (R10: -1.0)
   * - shift, SS / TT, hold
     - +33.8 / +17.9
     - ``config_unit.counter[23][1]_reg/SI`` from ``scan_in[12]``

Other figures of the run: worst clock pin slew 29.7 ps at TT (0 of 9,208
pins over 60 ps); IR drop 1.24% on VDD, 0.99% on VSS; DRC deck 258 rules
on 44 of 216 windows, 0 violations; 0 of 52,044 signal nets open,
517,405 vias; power 66.1 mW at TT on the workload; 41,257 logic cells
(44,046 synthesized). ``runs/signoff.csv`` holds the recorded figures;
against R10 only ``hold_slack_ns`` (-0.000995 to 0.003619) and
``power_mw`` (66.0843 to 66.0845) changed.

Own checks on ``10_eco`` (``build/u3a/own_checks.log``):

.. code-block:: text

   CLOCKS PASS at ss / tt / ff
   SLVT PASS: 1622 of 51627 cells, 3.1% against 32%
   UTILIZATION PASS: 53.4% at the floorplan against 54%, 60.5% on the final layout
   SCAN SHIFT PASS: 16 chains, 64 bits compared on each, 722 cycles
   FOUR-STATE PASS
   IDLE POWER PASS: 3.981 mW in emulated U2 against 79.749 mW in the workload, 5.0% of 15%

Clock arrival at SS (``check_clocks.ss.rpt``), in ps:

.. code-block:: text

   group     corner  sinks      min     mean      max   spread
   CLK_LL    ss       3946    267.8    285.8    303.6     35.8
   CLK_PB    ss       4247    264.0    281.6    310.3     46.3
   CLK_TP    ss       1015    275.9    291.9    302.1     26.1
   crossing  ss       1058    270.1    284.3    303.4     33.3
   macros    ss         32    249.8    270.3    293.1     43.3
   shared    ss       1090    249.8    283.9    303.4     53.6

Spread across crossing registers and macro pins 53.6 / 54.1 / 58.9 ps at
SS / TT / FF, as in R10. Within CLK_PB the spread at SS rose from
42.8 ps (R10) to 46.3 ps: the clock gate taken to SLVT brings its
registers' clock about 3.5 ps earlier (CLK_PB's earliest arrival
264.0 ps), still within 80 ps. The SLVT count rose by that one cell.

``R12_final.png`` is the layout picture of ``10_eco``.

R10 against R12
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - R12
   * - ``make signoff`` calls from an empty build folder
     - 3 (a DRT-1231 stop in the ECO route, then a stop to add a
       pending row)
     - 1
   * - ECO: cells added, nets routed
     - first call: 1 buffer, route stopped on DRT-1231; after the
       slew swap (``e65484d``): 0, none (one flop swapped)
     - 0, none (one flop and one clock gate swapped)
   * - Hold, FF, shift (ps)
     - -1.0
     - +3.6
   * - Hold, FF, functional (ps)
     - +4.2
     - +4.2
   * - Setup, SS (ps)
     - +15.8
     - +15.8
   * - Within-domain spread, worst (ps)
     - 42.8 (CLK_PB, SS)
     - 46.3 (CLK_PB, SS)
   * - Verdict
     - OPEN, 27 passed; open: slack, mutants
     - OPEN, 28 passed; open: mutants

Still open
----------

* Mutants, 25 of 30 against 26, unchanged (``signoff/pending``).
* The locked limits state 100,000 cells where the specification plans
  about 50,000 (``cells_limit`` in ``signoff/pending``); no check fails
  on it.
* The capture-branch swap judges hold only: a swap in the functional FF
  hold session comes after the SS setup session, so a setup loss that it
  caused would be seen only by sign-off. In this run that session swapped
  nothing; the swap in the FF shift-mode session came before the SS
  setup session, which read +15.8 ps.
* An ECO that adds a cell still costs a detailed route of the whole
  block (R11: about an hour a try, two stops on DRT-1231); this run
  needed none.
* Macro clock pins arrive about 14 ps before the crossing registers on
  average at SS (mean 270.3 against 284.3 ps), not the planned 40 ps;
  the tree-stage hold repair at FF adds 4,744 hold buffers at its 20 ps
  margin (``6_3_cts_hold.rpt``: -21.9 / -18.3 / -24.4 ps before, CLK_LL /
  CLK_PB / CLK_TP). A larger offset needs a new pass from the tree.
* The flow's own shift-mode repair after the tree still picks the scan
  ports' reference register before it clocks the gates (R11); the ECO
  corrects it.

After this run, ``28ba322`` gave the ECO one ``net_driver`` helper and
made the capture-branch swap count the hold misses again only after a
kept swap. That ECO, run again on this run's ``9_final`` and parasitics,
wrote every ``10_*.rpt``, ``10_eco.v`` and ``10_eco.def`` byte for byte as
above, and the own checks passed on it with the same lines.

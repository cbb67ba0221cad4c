R11: fourth pass from an empty build folder, with the ECO timed as sign-off times
=================================================================================

One ``make signoff SIGNOFF_FLAGS=--record``, started at 06:22 UTC in an
empty build folder on a clean checkout of ``2543953``: synthesis,
floorplan, power grid, placement, scan, clock trees and repair, global and
detailed route, fill and GDS, sign-off's extraction, the scripted ECO and
the whole sign-off run. It did not reach the whole run: the ECO's routing
session stopped twice on DRT-1231, and its third attempt was stopped
unfinished (below). While its detailed route ran, the checkout was
fast-forwarded to ``6fec589`` (the ECO changes below) and ``530709c``
(the shift-mode hold row taken out of ``signoff/pending``). Those commits
change only the ECO's scripts, its make recipe and the pending list, none
of which any stage before the ECO reads, so every stage up to ``9_final``
ran on inputs equal in content to those of ``530709c``; make read the
changed recipe in the ``make eco`` that ``make signoff`` calls.

Why the ECO missed the shift-mode hold of R10
---------------------------------------------

R10's sign-off read -1.0 ps of shift-mode hold at FF at one endpoint,
``scan_in[3]`` to ``encap.fifo_rows[3][116]_reg/SI``; the ECO's
shift-mode session had read +4.2 ps at worst and added nothing. The scan
ports' budgets count from ``at_mean_arrival SCAN_CLK``, which picks, while
the constraints are read, the register whose clock arrival is nearest the
mean at every corner loaded, and the input delay then counts from that
register's clock pin. Sign-off's timing of R10's ``10_eco`` names a
different register at each corner (its ``sta.tsv``):

.. code-block:: text

   shift/SS  set_input_delay ... -reference_pin hub_rx.dpp_entry[103]_reg/CLK  scan_in[3]
   shift/TT  set_input_delay ... -reference_pin decap.lane_data[89]_reg/CLK    scan_in[3]
   shift/FF  set_input_delay ... -reference_pin decap.assembled_header_fields[39]_reg/CLK  scan_in[3]

Sign-off reads one corner a session, in the order parasitics,
constraints, parasitics again, and it clocks the registers behind the
clock gates in shift mode. The ECO's session loaded SS and FF together,
read the constraints before the parasitics, and held the gates' test
enables at 0 only after the constraints, so the registers behind the
gates (held at 1 by ``scan_mode``, through which OpenSTA passes no edge)
were left out of the mean. Loaded again on R10's ``10_eco`` with FF
alone and sign-off's parasitics of it:

.. list-table:: ``scan_in[3]`` to ``encap.fifo_rows[3][116]_reg/SI``, FF, shift mode
   :header-rows: 1

   * - Session
     - Reference register
     - Hold slack (ps)
   * - parasitics, constraints, parasitics; gates clocked after the constraints
     - ``tp_tx.control_credits[0]_reg``
     - +8.27
   * - the same, gates clocked before the constraints
     - ``decap.assembled_header_fields[39]_reg``
     - -0.99
   * - sign-off (R10)
     - ``decap.assembled_header_fields[39]_reg``
     - -1.0

With the gates clocked first, the session's five worst shift-mode hold
endpoints at FF equal sign-off's to 0.01 ps (-0.99, +4.15, +5.09, +5.60,
+6.09).

Changes (``6fec589``)
---------------------

* ``load_routed`` in ``flow/eco_steps.tcl`` loads a routed checkpoint at
  the session's one corner in sign-off's order, and with ``ungate`` holds
  the clock gates' test enables at 0 before the constraints are read. The
  four ECO scripts use it.
* The shift-mode session runs once at SS and once at FF, each alone.
* Each editing session routed its edits globally with the incremental
  global router, so that the new nets had guides in the database; the
  routing session then ran the detailed router alone, and would have
  routed the whole block globally again only for a net without wire and
  without guides. This part was taken out again after this run
  (``332e8f2``, below).

Flow to ``9_final``: the same layout as R10
-------------------------------------------

Every stage up to ``9_final`` gave the files of R10 again, byte for byte:
``1_synth.v``, ``4_place.odb``, ``5_scan.chains``, ``8_route.rpt``,
``9_final.v``, ``9_final.def`` and sign-off's extracted ``FF.spef`` of
``9_final`` compare equal with R10's. The detailed route counted the
same violations pass by pass (13,002, 1,436, 696, 16, 1, 1, 0) and took
1 h 42 min at 12 threads (06:51 to 08:33 UTC). From synthesis to the
ECO's start took 2 h 19 min (06:22 to 08:41), against 2 h 38 min in R10,
which shared the machine for longer.

ECO sessions
------------

Against sign-off's parasitics of ``9_final``, one corner a session:

.. code-block:: text

   clock, TT:     worst clock pin slew: 38.5 ps, 0 nets to split
   shift, SS:     slew misses with sign-off parasitics: 1
                    tp_rx.rx_lane_data[15]_reg/SI: driver tp_tx.lane1_data\[17\]_reg from SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L
                  slew misses after the threshold swaps: 0
                  SCAN_CLK hold WNS 29.5 ps; 0 cells added
   shift, FF:     SCAN_CLK  hold  WNS     -1.0 ps  TNS       -1.0 ps   (before)
                  after the shift-mode ECO, 1 cells added, 2 nets to route again
                  SCAN_CLK  hold  WNS      4.2 ps  TNS        0.0 ps   (after, estimated wires on the new nets)
   setup, SS:     +15.8 / +41.0 / +65.3 ps (CLK_LL / CLK_PB / CLK_TP), 0 cells added
   hold, FF:      +5.6 / +4.2 / +6.1 ps, 0 cells added

The shift-mode session at FF now reads sign-off's -1.0 ps and puts one
hold buffer, ``HB4xp67_ASAP7_75t_R``, between the port ``scan_in[3]`` and
its port buffer. The five sessions took 10 minutes (08:41 to 08:51).

ECO route
---------

Before the routing session, four nets had no wire, all with guides: the
two of the hold buffer (``scan_in[3]`` and the buffer's output) and two
of the flop that the SS session had taken to LVT (its clock leaf
``clknet_3_3__leaf__37481_`` and ``net13431``). Read from the SS
session's database, all five signal nets of that flop had lost their
wires. In that session only the incremental global route could have
taken them (the session's own unrouting skips a threshold swap and
reported no net), so the threshold swap, which needs no route
and left every wire in R10, cost a route again, of a clock leaf among
others. The routing session ran the detailed router alone. It still
passed over the whole block, as it did in R10 after a whole new global
route (first pass 710 violations, 33 minutes):

.. code-block:: text

   attempt 1 (08:51)
   [INFO DRT-0199]   Number of violations = 712.
   [INFO DRT-0267] cpu time = 04:43:43, elapsed time = 00:27:15, memory = 16866.17 (MB), peak = 20100.11 (MB)
   [INFO DRT-0199]   Number of violations = 692.
   [INFO DRT-0267] cpu time = 04:53:47, elapsed time = 00:30:04, memory = 17299.78 (MB), peak = 20471.62 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin config_unit.read_dw0\[17\]_reg/SE does not have access point
   attempt 2 (09:57), that net's wires taken out
   [INFO DRT-0199]   Number of violations = 713.
   [INFO DRT-0199]   Number of violations = 692.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin encap.seg_length\[2\]_reg/SE does not have access point
   attempt 3 (11:11), both nets' wires taken out: stopped unfinished

The make-level retry worked as written: the second attempt, given the
first pin by the log, took out its net's wires and passed the point where
the first had stopped, then stopped on another scan enable pin in the
same pass. The third attempt was stopped unfinished in its first pass,
since a finished route would have left no time for the whole sign-off
run, so this pass has no ``10_eco`` and no whole sign-off run; R10's run
stays the last one. A trial of the same ECO on R10's ``9_final`` at 8
threads, beside this run's detailed route, wrote the same reports from
the clock and shift-mode sessions (compared byte for byte) and read 712
violations after the first pass; it was stopped in the second pass to
leave the machine to this run.

What the logs show, and what is inferred from them (not checked):

* Both stops name the scan enable pin of a flop, on a net that the ECO
  did not touch, at the start of the third pass. The likely cause, not
  checked in the router: the access points are computed once at the
  start against the wires already there, a pin whose neighbours' wires
  cover every access point gets none, and the router stops when a later
  pass has to route to it.
* The violation count hardly falls in the first two passes (712, 692),
  while a route from empty fell from 13,002 to 1,436 to 696 to 16, which
  suggests that the early passes do not rip up the wires already there.
* One hold buffer therefore costs at least an hour of detailed routing,
  and cannot be relied on to finish: with the retry capped at three
  attempts, a third stop ends ``make signoff`` before the whole run.

Since the incremental global route shortened nothing and took wires off
nets that the threshold swap keeps, ``332e8f2`` takes it out: the
routing session again routes the block globally, as in R10, whenever a
net has no wire. On R10's ``9_final`` the SS shift-mode session then
leaves no net without wire after the swap, and the FF session reads
-1.0 ps, adds the one hold buffer and leaves its two nets to route. No
route or sign-off run has been made with ``332e8f2``.

Still open
----------

* Shift-mode hold at FF, -1.0 ps at one endpoint (R10's figure; the
  cause is traced and the ECO buffers it, but the route of that buffer
  did not finish). A fix that needs no route was timed on R10's
  ``10_eco`` with sign-off's parasitics of it, in sessions loaded as the
  ECO now loads them: the capture side's clock gate ``_65443_``
  (``ICGx2_ASAP7_75t_R``, driving the one buffer ahead of the
  endpoint's leaf) taken to its LVT or SLVT twin, which has the same
  footprint.

  .. list-table:: ``scan_in[3]`` to ``encap.fifo_rows[3][116]_reg/SI``, hold slack (ps)
     :header-rows: 1

     * - ``_65443_``
       - shift, FF
       - shift, SS
     * - RVT (R10)
       - -0.99
       - +29.49
     * - LVT
       - +1.86
       - +37.09
     * - SLVT
       - +3.65
       - +41.84

  The three worst functional setup endpoints at SS and FF and the three
  worst functional hold endpoints at FF did not change; a full slack
  table, the clock skew check and sign-off have not been run on it. Next:
  an ECO step that takes the capture clock path's RVT cells to a faster
  twin before adding hold buffers, judged by a whole sign-off run; and an
  ECO route that does not stop on DRT-1231.
* ``make signoff`` from an empty build folder has still not reached the
  whole run in one call.
* The flow's own shift-mode repair after the tree (``flow/repair.tcl``
  with ``SCAN_EN=1``) loads the constraints before it clocks the gates, as
  the ECO did, so its scan-port hold is judged against another reference
  register than sign-off's; the ECO is what corrects it.
* Mutants, 25 of 30 against 26, unchanged.

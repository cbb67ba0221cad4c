R08: first full pass to GDS and sign-off
========================================

The first run of the whole flow from an empty build folder to GDS, the
scripted ECO and the whole sign-off run in both modes. The RTL is that of
``b23449b``; the flow and constraints are those of ``0461b0e`` up to the
ECO, and of ``8aff603`` for the ECO and sign-off. Synthesis, placement and
the clock trees repeat the figures of R03 and R05 exactly, since nothing
that they read changed and the thread count is fixed.

Changes since R05 and R07
-------------------------

* The register files' setup and hold checks take the 10% derate of a
  view that is typical only, so their 50 ps hold reads 55 ps, as the
  specification states.
* Hold is repaired at FF to a 20 ps margin, from the 5 ps of R05. On an
  earlier placement of this block the extracted layout read fast-corner
  hold about 19 ps worse than placement parasitics.
* A last repair session times the chains with ``scan_en`` at 1.
* Detailed routing runs at 12 threads.

Flow
----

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
     - +112.2
     - +5.7
     - -64.9
     -
   * - repair at SS
     - +112.8
     - +112.2
     - +5.7
     - +6.4
     - 230
   * - hold repair at FF, 20 ps margin
     - +313.5 (FF)
     - +424.2 (FF)
     - +408.2 (FF)
     - +18.5 (FF)
     - 4,739
   * - chains with ``scan_en`` at 1, FF
     - 
     - 
     - 
     - +20.0 (FF)
     - 1
   * - global route, before repair
     - +66.3
     - -334.8
     - -20.5
     - +40.0
     -
   * - global route, after repair
     - +66.3
     - +14.2
     - +8.5
     - +40.0
     - not counted

Global routing ends with no overflow (27.7% of the resources, M2 53.1%,
M6 34.5%). The setup loss at global route is in CLK_PB, whose paths cross
the macro rows, and repair recovered it.

The chain session added one cell. With scan_en held at 1, OpenSTA clocks
only the registers outside the unit clock gates (566 of 4,015 CLK_LL
sinks), because the gates' test enables follow scan_en. A check on the
tree database with those test enables held at 0 found every scan input
already at 19.9 ps or more at FF: the functional sessions time the SI pins
whatever scan_en holds.

Detailed route took 1 h 27 min of wall time at 12 threads (15 h 29 min of
CPU time, 20.8 GB peak):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13224.   (first pass)
   [INFO DRT-0199]   Number of violations = 1252.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 393871 um.
   Total number of vias = 516988.

Sign-off on the routed layout
-----------------------------

A whole sign-off run on ``9_final`` (28 minutes at 6 cores, before the
ECO) passed lock, design, bench, coverage, gatesim (24 of 24), size,
equiv, crossings, placement, macros, grid, routing, power, lvs, drc,
corners, parasitics, exceptions and constrained. Functional setup and
hold were met at SS, TT and FF. It failed the following:

.. code-block:: text

   FAIL  structure  fail constant_output: ... sb_link_state[3]
   FAIL  electrical fail slew/func/SS: 48 pins over; worst _65459_/B 0.3839 ns (at most 0.32)
                    fail port_buffers: 35 ports meet logic with no buffer or pad between:
                         rst_ll_n, rst_pb_n, rst_tp_n, scan_in[0], scan_in[10] and 30 more
   FAIL  slack      fail hold/shift/SS: -0.051673 ns (at least 0), scan_in[9] to
                         encap.tail_bytes[10]_reg/SI; 10 of 19619 endpoints miss
   FAIL  clocks     fail slew/func/TT: 62.793 ps (at most 60), encap.fifo_rows[1][115]_reg/CLK;
                         6 of 9284 pins over
   FAIL  sdc        fail input_delay/shift: scan_in[0], ... no [[timing.port]] gives input_ns
   FAIL  ir         fail drop/VDD: 2.0619 % (at most 2), 14.4 mV at
                         dn_header_buffer.column[3].memory.memory (139.984, 101.904)
   OPEN  mutants    fail all: 83.333 % (at least 85), 25 of 30 caught

The slew misses are on scan flops whose QN drives both their logic and the
next flop's SI over routed wire, with the 320 ps Liberty limit met only on
placement parasitics. The ports are the reset pins, which go straight to
their synchronizers, and the scan ports, which scan stitching connects
after the flow buffers its ports. The shift-mode hold misses are from the
scan inputs, which no flow session timed. The constant output is bit 3 of
the link-state code, which takes the values 0 to 7, and is now listed with
that reason. The scan ports now have their budgets in the sign-off
configuration.

ECO
---

``flow/eco_shift.tcl`` reads sign-off's parasitics of both corners in
shift mode, holds the clock gates' test enables at 0 so that OpenSTA
clocks the gated registers, buffers the 35 ports, repairs slew and
repairs shift-mode hold. ``flow/eco.tcl`` then repairs functional hold at
FF and routes what changed.

.. code-block:: text

   before the shift-mode ECO at ss ff, with sign-off parasitics
   SCAN_CLK  hold  WNS    -52.9 ps  TNS     -236.8 ps
   port buffers on 35 ports
   [INFO RSZ-0034] Found 37 slew violations.
   [INFO RSZ-0039] Resized 10 instances.
   [INFO RSZ-0038] Inserted 20 buffers in 35 nets.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   after the shift-mode ECO, 64 cells added, 164 nets to route again
   [INFO RSZ-0033] No hold violations found.   (functional, FF)

The functional step found no hold miss. Its detailed route took 35 minutes
at 12 threads, since the router read guides for every net and assigned
tracks anew, and ended with no violation.

Whole sign-off run on the ECO's layout
--------------------------------------

``signoff run signoff/u3a.toml -D final=10_eco --record`` at 10 cores,
with the hand-off views and the own checks beside it. The pending list
was read at the start of the run, while it still held the rows for the
9_final misses that the ECO mends, so the two checks below that name a
pending row fail on that row alone.

.. code-block:: text

   FAIL  routing     fail opens: 64 of 51927 signal nets open: scan_in[4]
                          (port_buffer_scan_in_4_18692/A on M1 at 83.403 3.375 um does not
                          reach port scan_in[4]), ...
   FAIL  lvs         fail opens: 64 of 51929 nets open: ...
   FAIL  parasitics  fail SS: 64 of 51833 loaded nets have no or partial parasitics
   FAIL  electrical  fail slew/func/SS: 3 pins over; worst
                          clock_unit.memory_clock[1].mem_gate.gate/SE 0.3409 ns (at most 0.32)
                     fail pending/port_buffers: nothing fails under the pending row
   FAIL  slack       fail pending/hold/shift/*: nothing fails under the pending row
   OPEN  clocks      fail slew/func/TT: 62.783 ps (at most 60), 6 of 9284 pins over
   OPEN  ir          fail drop/VDD: 2.0619 % (at most 2)
   OPEN  mutants     fail all: 83.333 % (at least 85), 25 of 30 caught

The run ended with these lines:

.. code-block:: text

   FAIL  faults       6 of 7 items passed, 755 s
           fail pending/*: nothing fails under the pending row u3a:faults:*: remove the row
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL u3a (not signed off): 19 passed; failed: routing, lvs, parasitics, slack,
     electrical, faults; open: mutants, rtl, ir, clocks; not applicable: frozen, antenna,
     rebuilt, levels, record

Every planted bad input failed its own check (the six fault items pass).
The routing, lvs, parasitics and the three slew pins are listed in
``signoff/pending`` since this run, so the verdict was FAIL and not OPEN;
``runs/signoff.csv`` holds this run's figures (setup 8.881 ps, hold
4.026 ps, 65.99 mW, 392,285 um of wire).

A second run of the checks that failed, ``--only
routing,lvs,parasitics,slack,electrical,faults`` with the current pending
list, gave:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 150 s
   OPEN  electrical   11 of 13 items passed, 201 s
   OPEN  parasitics   0 of 3 items passed, 204 s
   PASS  slack        42 of 42 items passed, 206 s
   OPEN  routing      5 of 6 items passed, 411 s
   PASS  faults       6 of 6 items passed, 858 s
   SIGNOFF PARTIAL u3a (not signed off): 2 passed; open: routing, lvs, parasitics, electrical

With the pending list as it stands, every miss of the whole run is
listed; a whole run has not been repeated to show SIGNOFF OPEN.

The ECO mended the port buffers and the shift-mode hold misses, and 45 of
the 48 slew misses. It left 64 of the 164 nets that it changed without
wire, although the router reported no violation: the first step destroys
their wires in a session of its own, and the second step's incremental
global route does not give them new guides. The three remaining slew
misses are on the test enables of the macro clock gates, which the
``scan_mode`` net drives; they were among the 48 before the ECO, and slew
repair left them, probably because both modes hold ``scan_mode`` constant
by case analysis (not checked further). The opens need the ECO's two steps in one session, or the changed nets marked
for the second step's global route, and a detailed route again (about 35
minutes).

Slack with sign-off's parasitics (ps), worst endpoint of each mode and
corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +8.9
     - +36.6
     - +249.5
     - +17.7
     - +314.5
     - +6.9
   * - shift
     - +6,001
     - +25.0
     - +6,109
     - +13.8
     - +6,170
     - +4.0

The worst setup path runs from ``tp_rx.rd_ptr[1]`` to ``quiet_ll`` in
CLK_LL. The 64 open nets carry no parasitics, so their paths read
slightly better than they will once routed. The ``rtl`` check fails as on
9_final (2,870 of 9,443 registers' next states differ, starting at
registers that synthesis removed as constant, such as
``encap.crc_pos[3:0]``), and is listed.

Own checks on the ECO's layout
------------------------------

.. code-block:: text

   CLOCKS PASS at ss
   CLOCKS PASS at tt
   CLOCKS PASS at ff
   SLVT PASS: 1678 of 51500 cells, 3.3% against 32%
   UTILIZATION PASS: 53.5% at the floorplan against 54%, 60.4% on the final layout
   SCAN SHIFT PASS: 16 chains, 64 bits compared on each, 734 cycles
   FOUR-STATE PASS
   IDLE POWER PASS: 3.974 mW in emulated U2 against 79.203 mW in the workload, 5.0% of 15%

.. list-table:: Clock latency on the routed block (ps), from ``make check-clocks``
   :header-rows: 1

   * - Group
     - SS min / max / spread
     - TT min / max / spread
     - FF min / max / spread
   * - CLK_TP
     - 267.5 / 300.0 / 32.5
     - 200.3 / 229.8 / 29.5
     - 165.5 / 197.0 / 31.5
   * - CLK_PB
     - 262.7 / 308.9 / 46.2
     - 197.9 / 241.9 / 44.0
     - 164.9 / 208.9 / 44.0
   * - CLK_LL
     - 251.3 / 301.9 / 50.5
     - 190.5 / 233.9 / 43.3
     - 159.6 / 199.5 / 39.9
   * - crossing registers and macro pins
     - 240.3 / 301.7 / 61.4
     - 176.3 / 233.7 / 57.5
     - 141.7 / 199.4 / 57.7

The clock check reads the flow's own extraction, in which the 64 open
nets carry no wire; none of them is a clock net. The scan shift and
four-state simulations read the netlist, so the opens do not show there.

Not run in this pass: ``make signoff`` as one command (its steps ran one
by one, and its last edits, the undated copies of the parasitics and the
views without prerequisites, have not run through the target), and the
planted-fault check on a layout without the opens.

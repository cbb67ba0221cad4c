R16: release pass from an empty build folder
============================================

One ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10``, started at
19:42 UTC in an empty build folder on a clean checkout of ``bdb7a45``:
synthesis, floorplan, power grid, placement, scan, clock trees, global
route with its repairs, detailed route, fill and GDS, sign-off's
extraction, the scripted ECO and the whole sign-off run in both modes at
SS, TT and FF, with the views and the own checks beside it. The checkout
was fast-forwarded once while synthesis ran, to ``15f2654``, which changes
only documents and ``flow/idle_power.tcl``, an own check that no stage
reads. It ended SIGNOFF FAIL with 27 checks passed and two failed, routing and electrical, both on cells and wires that the ECO had made or kept; run R17 mends them on this build.

Changes since R12
-----------------

* RTL, with the README's list of known weaknesses as the reason: counter
  20 counts every malformed packet (the decapsulator's event counter is
  four bits wide and its sum per CLK_PB cycle three), and the CRC-16,
  CRC-32 and CRC-5 functions are written once in ``rtl/u3a_crc_pkg.sv``
  for the four units that use them. Synthesis gives 44,205 cells in the
  hierarchy count (R12: 44,042).
* Testbench: the exit timing of U1 and U2 is checked at every exit, the
  counter 20 burst and a Recovery with queued headers run inside
  ``crc_errors`` and ``header_errors``, and the hub model counts headers
  numbered ahead of a stalled port as sent again.
* Clock trees (run R13): macro pins 34 ps ahead of the common latency at
  SS, and each scan chain ordered along the built tree so that neighbours
  share a leaf.
* Hold (run R14): layer RC fitted to extraction, and FF hold repaired on
  global-route parasitics with a 12 ps margin in both modes.
* ECO (run R15): only the nets that the edits left without wire are
  routed, with every other net's wiring held.
* Flow tidy: one file of database helpers, the routing layers set once,
  ``load_routed`` built on ``load_design``, and the flow's shift-mode
  repair holding the gates' test enables before the constraints.

Flow to ``9_final``
-------------------

.. code-block:: text

   1_synth.stat    44205 cells (hierarchy count; 41,460 logic cells in sign-off's size check)
   6_cts.rpt       after repair at ss, 215 cells added; CLK_LL setup +6.6 ps, hold +9.9 ps
   7_1_grt.rpt     before repair CLK_PB setup -84.5 ps; after repair +6.1 ps
   7_2_grt_hold    before repair at ff CLK_LL -17.5, CLK_PB -27.0, CLK_TP -0.2 ps; 725 cells added; +12.0 ps
   7_3_grt_shift   before repair at ff SCAN_CLK -18.2 ps; 21 cells added; +12.0 ps
   7_grt.rpt       CLK_LL setup +3.3, CLK_PB +3.2, CLK_TP +44.9 ps; 0 cells added
   7_grt.log       Total  2493962  674513  27.05%  2 / 0 / 43   (overflow)
   8_route.log     [INFO DRT-0199]   Number of violations = 13192.  ... 1328, 634, 16, 0.
                   [INFO DRT-0267] cpu time = 12:42:56, elapsed time = 01:09:18, peak = 20228.97 (MB)

Times: synthesis 2 minutes, placement at 19:53, the trees at 19:59, the end
of global route at 20:08 (26 minutes from the start), detailed route at 12
threads 1 h 13 min (to 21:21), fill, GDS and sign-off's extraction 6
minutes, the ECO 14 minutes (21:27 to 21:41), and the whole sign-off run
with the views and own checks 54 minutes at 10 cores (to 22:35).

The global route left 43 overflows (13 on M4, 30 on M6) after the
incremental routes of the hold and setup sessions. The detailed route
was started with them because they are 43 of 2.5 million resources and the router's first pass
found about as many violations as R12's with none (13,192 against 13,002). It
ended clean after five passes, two fewer than R12.

Hold buffers by class
---------------------

Each buffer added by a hold repair was followed from its output to the
first register, macro or port that it reaches, and shared equally among
the endpoints within the repair's margin before the repair. The same
scripts give R12's figures exactly.

.. list-table::
   :header-rows: 1

   * - Class
     - R12, tree stage at FF
     - R16, global route at FF, functional
     - R16, global route at FF, shift
   * - Scan chain links
     - 3,861
     - 31.5
     - 11 (from ``scan_in``)
   * - Macro inputs, CLK_PB / CLK_LL / CLK_TP
     - 224 / 99 / 0
     - 199 / 63.5 / 0
     - 0
   * - Crossing registers, CLK_TP and CLK_PB
     - 174
     - 169
     - 0
   * - Crossings into CLK_LL
     - 26
     - 22
     - 0
   * - Within CLK_TP / CLK_LL / CLK_PB
     - 135 / 143 / 79
     - 3.3 / 40.1 / 194.7
     - 10 (hub and sideband inputs)
   * - Other
     - 3
     - 2.0
     - 0
   * - All
     - 4,744
     - 725
     - 21

The tree stage's repair at SS added 215 more in R16 (R12: 147), all on
paths from input ports (CLK_TP 67, CLK_LL 148). In all, ``7_grt`` holds
961 hold buffers of 98.1 um2 against R12's 4,912 of 501.3 um2, and 47,852
cells of 7,714.9 um2 against 51,627 of 8,088.4 um2.

The scan links fell from 3,861 to 31.5 because each chain now runs along
the tree, so that neighbours share a leaf. The within-domain and crossing
classes fell where the margin alone had set them: the global route reads
hold within 12 ps of extraction at 99.9% of R12's endpoints, where
placement read up to 24.8 ps better. The macro inputs fell least (323 to
262.5; R13's count of 14 followed only the macro pins' own nets and is
left out here). Their pins arrive 36.8 ps before the crossing registers at SS on
the extracted layout (``check_clocks.ss.rpt``, mean 254.9 against 291.7
ps), and the 80 ps skew budget across crossing registers and macro pins,
which reads 63.1 ps here, leaves no room for more lead once the trunks'
settling step and the extraction margin are counted (run R13).

FF hold with sign-off's extraction before the ECO: CLK_LL +2.6 ps, CLK_PB
+3.9 ps, CLK_TP +6.7 ps, shift mode +1.4 ps (``10_5_eco_hold.rpt``,
``10_3_eco_shift_ff.rpt``). R14 predicted at least +1.1 ps on R12's
correlation.

ECO
---

.. code-block:: text

   10_1_eco_clock   worst clock pin slew: 84.2 ps, 2 nets to split
   10_2_eco_shift   slew misses with sign-off parasitics: 50, after the threshold swaps: 39
                    [INFO RSZ-0034] Found 3 slew violations.  [INFO RSZ-0038] Inserted 1 buffers in 3 nets.
   10_3_eco_shift   SCAN_CLK hold +1.4 -> +2.6 ps, 1 cell added
   10_4_eco_setup   CLK_PB setup -27.8 -> +4.1 ps, 0 cells added, 6 nets to route again
   10_5_eco_hold    hold +2.6 / +3.9 / +6.7 ps, nothing to do
   10_6_eco_route   nets without wire after the edits: 16
                    routing window: 26.936 0.0 164.062 110.98 um
                    router violations: 0; route of 16 nets: 228 s

Mutants
-------

The draw changes with the RTL, so the survivors are numbered afresh. On the
RTL of R12 the check read 25 of 30 (survivors 2, 10, 16, 27 and 28, control
survivor 104). With the exit timing checked at every exit, survivor 2
(the transport receiver's lane register reloaded at every edge) fails the
``power`` run: it re-gates the clocks for two cycles in the middle of the
reply that follows a U2 exit just after a configuration read. On the RTL
of R16 the check reads 26 of 30 over all modules and 19 of 20 in control,
so it passes, and its row is gone from ``signoff/pending``. The four
survivors and the control survivor change nothing that a test can see:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no test sees it
   * - 10
     - ``dn_control_queue.flush`` stuck at 0 as the condition of the
       header buffer's write enable
     - The stale write during a flush lands past the flushed pointers
       and is written again before any read.
   * - 17
     - the test enable of one CLK_LL macro clock gate stuck at 1
     - The gate then runs while nothing is written, which changes only
       power. The monitor that would see it, bound into the register-file
       models, is refused by sign-off's design check as the bench reaching
       inside the design, and ``make idle-power`` does not run on mutants.
   * - 28
     - ``encap.tail_bytes[2]`` inverted
     - The bit toggles back before its one use, one edge after it is
       loaded.
   * - 29
     - the term ``~(read_valid & read_transport)`` of
       ``config_unit.serve_transport`` stuck at 1
     - After a transport request is served, the next one arrives only
       while the reply-pending term blocks it, so the term is redundant.
   * - 104 (control)
     - ``decap.assembled_row_done`` stuck at 1 in the DPH flag
     - The flag could differ only for a plain header that meets a live row
       which is not a DPP's last, and the packet rules exclude that.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 39 pins over; worst _62365_/B 0.3709 ns (at most 0.32)
   FAIL  routing      5 of 6 items passed
         fail rules/Corner_Spacing/M3: 3 ... _19198_ and clknet_2_3_0__29140_ at 81.063 39.359 um,
              encap.expected[19] and encap.expected[22] at 51.399 38.059 um,
              encap.expected[22] and net13030 at 46.071 38.208 um
   SIGNOFF FAIL u3a (not signed off): 27 passed; failed: routing, electrical

Every other check passed: setup +4.1 ps at SS, hold +3.2 ps at FF in both
modes, clock pin slew 51.8 ps at TT, IR drop 1.24%, DRC, LVS, gate-level
simulation 24 of 24, mutants, equivalence, rtl, crossings and faults 7 of
7. The own checks all passed: clocks at SS, TT and FF (63.1, 53.0 and 52.1
ps across crossing registers and macro pins), SLVT 3.4%, utilization
53.5% at the floorplan, scan shift, four-state, idle power 7.8% and the
model check at each corner.

Both failures came from the ECO. The 39 slew pins sit on one select net of
the encapsulator's row FIFO (``net13002``, 44 loads about 20 um from its
BUFx6f driver). The threshold swap took the driver to LVT, and
repair_design, which the session then ran, mended three other nets and
left this one. The three corner spacing markers lie between nets that the
ECO routed and nets that its scratch layout held as special wires: the
router keeps no corner spacing to special wires. The fixes, in
``671dff6``, are in run R17.

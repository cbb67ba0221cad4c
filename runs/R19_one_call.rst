R19: the release layout from one call at one commit
===================================================

One ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14``, started at
01:30:40 UTC in an empty build folder on a clean checkout of ``3504851``,
with nothing else running on the machine. It made every stage from
synthesis to GDS, sign-off's extraction of ``9_final``, the scripted ECO,
the whole sign-off run on ``10_eco`` in both modes at SS, TT and FF, the
hand-off views and the own checks. It ended SIGNOFF PASS at ``u3a`` at
03:47:14 UTC (2 h 16 min 34 s from the call), and every own check passed.
``runs/signoff.csv`` was recorded by this run and came out equal, figure
for figure, to the file that run R18 wrote, so the commit did not change.

Stages
------

.. code-block:: text

   call to global route (7_grt.odb)       01:30:40 - 01:51:27   20 min 47 s
   detailed route (12 threads)            01:51:27 - 02:48:22   56 min 55 s (router 53 min 57 s)
                                          violations 13192 -> 1328 -> 634 -> 16 -> 0, 391,139 um
   fill, GDS, picture                     02:48:22 - 02:51:00
   sign-off's extraction of 9_final       02:51:00 - 02:53:44
   ECO (make eco)                         02:53:44 - 03:14:04   20 min 20 s, three routes of the changed nets
   whole sign-off run, views, own checks  03:14:04 - 03:47:14   33 min 10 s at 14 cores

Against R16 and R18
-------------------

The files were compared byte for byte with R16's build folder (which holds
R18's ECO):

* ``1_synth.v``, ``7_grt.odb``, ``8_route.odb``, ``9_final.odb``, the
  SS parasitics of ``9_final``, ``10_eco.odb`` and ``10_eco.v`` are equal
  to R16's and R18's, and the detailed router logged the same violation
  counts after each iteration and the same wire length. ``10_eco.gds``
  has the same 8,490,109 records as R18's, equal but for the dates in the
  library and structure headers (compared record by record). The flow therefore repeats
  exactly at its pinned thread counts (each script sets its own; twelve
  for the detailed router, eight for the ECO's routes).
* The ECO reports ``10_1`` to ``10_5``, ``10_6_eco_check.rpt`` and the
  route's DRC report are equal to R18's. ``10_6_eco_route.rpt`` differs
  only in the time of its last route (68 s here, 100 s in R18). The
  layout picture ``10_eco.png`` is equal to ``R18_final.png``.
* ``6663da3`` (how the ECO's spacing check keeps its net pairs) is part of
  this commit and wrote the same check report as ``caef698`` in R18.

Sign-off
--------

.. code-block:: text

   PASS  clocks       13 of 13 items passed
   PASS  sdc          21 of 21 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       7 of 7 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS u3a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The figures are R18's to the last digit: setup +4.0 ps at SS
(``buffer_flush`` to ``up_header_buffer.empty``), TT +264.5, FF +330.8
ps; hold +3.2 ps at FF in both modes (``up_header_buffer.wr_data_q[60]``
to a register file's ``wdata_in[14]``), +35.0 at SS and +16.0 at TT; clock
pin slew 51.8 ps at TT; worst data slew 0.3053 ns at SS against 0.32; IR
drop 1.24%; power 66.0 mW at TT; 390,716 um of wire; 47,856 cells of
7,716 um2; mutants 26 of 30 (19 of 20 in control); coverage 96.3% of
lines and 96.2% of branches; gate simulation 24 of 24.

Own checks on ``10_eco``, all PASS:

.. code-block:: text

   CLOCKS PASS at ss
   CLOCKS PASS at tt
   CLOCKS PASS at ff
   SLVT PASS: 1636 of 47856 cells, 3.4% against 32%
   UTILIZATION PASS: 53.5% at the floorplan against 54%, 58.5% on the final layout
   SCAN SHIFT PASS: 16 chains, 64 bits compared on each, 723 cycles
   FOUR-STATE PASS
   IDLE POWER PASS: 3.944 mW in emulated U2 against 50.664 mW in the workload, 7.8% of 15%
   MODEL PASS at ss, 0 slacks outside the tolerance of 5.0 ps
   MODEL PASS at tt, 0 slacks outside the tolerance of 5.0 ps
   MODEL PASS at ff, 0 slacks outside the tolerance of 5.0 ps

Skew across crossing registers and macro pins 63.1, 53.0 and 52.1 ps at
SS, TT and FF; at most 53.1 ps within a domain; insertion at most 304.9,
313.0 and 306.1 ps for CLK_TP, CLK_PB and CLK_LL at SS.

What it decided
---------------

The signed-off layout is made by one ``make signoff`` from an empty build
folder at one commit, ``3504851``, which is therefore the release commit.
The release bars were then run on this build (run R20).

R18: release layout, ECO with the faster slew swap
==================================================

Run R17 left four slew pins at SS on one scan link net. ``caef698`` lets
the ECO's slew step take a missing net's driver one threshold step further
(LVT to SLVT). R16's checkout was fast-forwarded to it and
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` was called again at
23:55 UTC in R16's build folder: every stage to ``9_final`` was kept,
sign-off extracted ``9_final`` again, and the ECO and the whole sign-off
run were redone. It ended SIGNOFF PASS at 01:09 UTC (1 h 09 min
from the call), and every own check passed.

ECO
---

.. code-block:: text

   10_1_eco_clock   worst clock pin slew: 84.2 ps, 2 nets to split
   10_2_eco_shift   slew misses with sign-off parasitics: 50
                    _58475_/B: driver encap.fifo_rows\[0\]\[14\]_reg from SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L
                    _62365_/B: driver place13004 from BUFx6f_ASAP7_75t_R to BUFx6f_ASAP7_75t_L
                    _63011_/A1: driver encap.carry\[2\]_reg from SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L
                    _62365_/B: driver place13004 from BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL
                    _58475_/B: driver encap.fifo_rows\[0\]\[14\]_reg from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
                    slew misses after the threshold swaps: 32
                    net13002: 42 of 43 loads to slewbuf_split_0
   10_3_eco_shift   SCAN_CLK hold +1.4 -> +2.6 ps, 1 cell added
   10_4_eco_setup   CLK_PB setup -27.8 -> +4.1 ps, 0 cells added, 6 nets to route again
   10_5_eco_hold    hold +2.6 / +3.9 / +6.7 ps (LL / PB / TP), nothing to do
   10_6 route 1     nets without wire after the edits: 17, route of 17 nets: 229 s, router violations: 0
   check 1          3 corner spacing markers, 5 nets to route again
   check 2          3 corner spacing markers at net13030, 4 nets to route again
   check 3          spacing markers at changed nets: 0 (26 nets routed in all)

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       7 of 7 items passed, 1082 s
   SIGNOFF PASS u3a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup +4.0 ps at SS (``buffer_flush`` to ``up_header_buffer.empty``), TT
+264.5, FF +330.8 ps; hold +3.2 ps at FF in both modes
(``up_header_buffer.wr_data_q[60]`` to a register file's ``wdata_in[14]``),
+35.0 at SS and +16.0 at TT; clock pin slew 51.8 ps at TT; IR drop 1.24%;
power 66.0 mW at TT; 390,716 um of wire; 47,856 cells of 7,716 um2;
mutants 26 of 30 (19 of 20 in control); coverage 96.3% of lines and 96.2%
of branches. ``runs/signoff.csv`` was recorded by this run.

Own checks on ``10_eco``, all PASS: clocks at SS, TT and FF (63.1, 53.0
and 52.1 ps across crossing registers and macro pins, at most 53.1 ps
within a domain, insertion at most 304.9, 313.0 and 306.1 ps for CLK_TP,
CLK_PB and CLK_LL at SS), SLVT 3.4% (1,636 of 47,856), utilization 53.5%
at the floorplan, scan shift through 16 chains in 723 cycles, four-state,
idle power 7.8% (3.944 against 50.664 mW) and the model check at each
corner with no slack outside its 5 ps tolerance.

Not run: ``signoff run --release``. The layout was not made by one call
from an empty build folder at one commit: the stages to ``9_final`` are
R16's at ``bdb7a45``, and the ECO and whole run are this run's at
``caef698``.

Both were done afterwards: run R19 made the same layout by one call from
an empty build folder at ``3504851``, and run R20 ran the release bars on
it.

R17: ECO mended on R16's build, whole sign-off again
====================================================

R16 ended SIGNOFF FAIL on two faults of the ECO (run R16). ``671dff6``
mends both in the ECO scripts alone. The checkout of R16 was
fast-forwarded to it (ECO scripts, their recipe and documents change) and
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` was called again
at 22:59 UTC in R16's build folder. Every stage to ``9_final`` had the
same inputs in content and was kept, sign-off extracted ``9_final`` again
(the same SPEF, so the ECO's inputs changed only by the scripts), and the
ECO and the whole sign-off run were redone.

Slew: a second buffer on the long select net
--------------------------------------------

The shift-mode session still takes an RVT driver to LVT first. A net that
misses after that now gets a second buffer of its driver's cell, driven
from the same net and placed among the loads nearer to the pins over the
limit than to the driver, which move to it. This is the clock step's leaf
split, now one ``split_net`` procedure in ``flow/eco_steps.tcl`` for both.
repair_design runs only for nets that no buffer drives.

.. code-block:: text

   10_2_eco_shift_ss.rpt
   slew misses with sign-off parasitics: 50
   slew misses after the threshold swaps: 39
     net13002: 42 of 43 loads to slewbuf_split_0

The loads of ``net13002`` lie in x 40.2 to 46.7 um and y 3.8 to 25.9 um,
and its driver at (59.9, 11.6) um. The new buffer stands at their centre,
(42.3, 13.0) um, so nearly every load moves to it and the old driver keeps
one.

Spacing: the router's checker after the ECO route
-------------------------------------------------

The ECO route holds every other net as special wires in its scratch
layout, and the router keeps no corner spacing to special wires. A new
session, ``flow/eco_check.tcl``, reads the layout after the route and runs
the router's checker (``drt::check_drc``) in a box 3 um around the cells
of every net that an ECO route wrote. Both nets of each spacing marker
between a written net and another lose their wires, and the route runs
again, now with both as ordinary nets. make repeats this up to four
times.

.. code-block:: text

   route 1   nets without wire after the edits: 19, router violations: 0
   check 1   Corner Spacing: encap.expected\[22\] and net13030
             Corner Spacing: encap.expected\[19\] and encap.expected\[22\]
             Corner Spacing: _19198_ and clknet_2_3_0__29140_
             nets to route again: 5
   check 2   Corner Spacing: _27954_ and net13030
             Corner Spacing: _28194_ and net13030
             Corner Spacing: _23147_ and net13030
             nets to route again: 4
   route 3   route of 4 nets: 111 s, router violations: 0
   check 3   spacing markers at changed nets: 0

The ECO took 27 minutes (23:04 to 23:31), 12 of them in the three
routes and checks.

Sign-off
--------

The whole run was stopped at 23:55 UTC, after the routing check, to start
run R18 with the next fix. Until then:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1093 s
   PASS  drc          3 of 3 items passed, 1038 s
   PASS  lvs, slack (42 of 42), gatesim (24 of 24), mutants, equiv, clocks, bench, coverage, power
   FAIL  electrical   11 of 13 items passed, 395 s
         fail slew/func/SS: 4 pins over; worst _58475_/B 0.3287 ns (at most 0.32), _62622_/B 0.3252 ns (at most 0.32)

The corner spacing markers are gone, and so are R16's 39 slew pins on the
select net. The four pins left at SS sit on one scan link net
(``_20129_``, fanout 4, 0.3287 ns at worst), driven by
``encap.fifo_rows[0][14]_reg``, which the first swap had taken from RVT to
LVT. No buffer drives that net, so it could not be split, and
repair_design, on estimated parasitics, saw no miss there. ``caef698``
lets the swap go one step further (LVT to SLVT) for a net that still
misses. The checks not yet reported (ir, rtl, faults, record) and the own
checks were not run to the end.

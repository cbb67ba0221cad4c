R05: scan chains, clock trees and global route
==============================================

The stages after placement, run on the R03 placement with ``make grt``
(scan, clock trees with setup repair at SS and hold repair at FF, global
route with repair at SS), 6 threads, 9.5 minutes. The scripts were not
yet committed when this ran (they follow in the commit that adds this
record); the design is that of ``aaf43fd``.

Scan
----

Sixteen chains stitch 9,272 scan flops by location, each on one clock
branch: two on the free-running CLK_TP, one on the gated CLK_TP, seven on
CLK_PB and six on CLK_LL. The twelve flops of the three reset
synchronizers are left out. Stitching removed 9,288 tie and buffer cells.
SDFH has only an inverted output, so each chain's inversion is recorded
for the shift test (seven chains invert).

Clock trees
-----------

Latency at SS with the tree, before routing:

.. code-block:: text

   group     corner  sinks      min     mean      max   spread
   CLK_LL    ss       4015    263.5    291.9    316.9     53.4
   CLK_PB    ss       4254    271.8    289.7    304.8     33.0
   CLK_TP    ss       1015    268.3    285.4    299.6     31.3
   crossing  ss       1063    268.6    289.5    316.1     47.5
   macros    ss         32    237.8    269.4    304.5     66.8
   shared    ss       1095    237.8    289.0    316.1     78.3

All three trees meet at a common latency near 290 ps, under the 350 ps
limit of CLK_TP and the 420 ps ceiling of the divided clocks. The spread
is 31 to 53 ps within each domain and 78.3 ps across the crossing
registers and macro pins together, inside the 80 ps budget with little
room. The macro clock pins arrive 20 ps before the registers on average,
against the 40 ps that the specification plans; the hold repair below
shows the cost.

.. list-table:: Slack (ps) through the stages
   :header-rows: 1

   * - Step
     - CLK_TP setup
     - CLK_PB setup
     - CLK_LL setup
     - CLK_TP hold
     - CLK_PB hold
     - CLK_LL hold
   * - tree built, SS
     - +112.8
     - +112.2
     - +5.7
     - -64.8
     - +15.5
     - -64.9
   * - repair at SS (526 hold buffers)
     - +112.8
     - +112.2
     - +5.7
     - +9.5
     - +15.5
     - +6.4
   * - FF before repair
     - +339.2
     - +468.3
     - +408.9
     - -4.3
     - -16.0
     - -22.9
   * - repair at FF (1,067 hold buffers)
     - +311.5
     - +423.8
     - +408.9
     - +5.0
     - +5.0
     - +5.0
   * - global route, SS, before repair
     - +80.0
     - -95.6
     - -19.5
     - +11.3
     - +9.8
     - +29.4
   * - global route, SS, after repair
     - +80.0
     - +1.6
     - +4.9
     - +11.3
     - +9.8
     - +29.4

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              292476        153374           52.44%             0 /  0 /  0
   M3              482804        186048           38.53%             0 /  0 /  0
   M4              448023        128764           28.74%             0 /  0 /  0
   M5              521848         69542           13.33%             0 /  0 /  0
   M6              371368        131278           35.35%             0 /  0 /  0
   M7              374832         10645            2.84%             0 /  0 /  0
   Total          2491351        679651           27.28%             0 /  0 /  0

No overflow, and the antenna check after global route found nothing. The
block has 47,007 logic cells at this point (4,588 taps and 1,041 ties
aside), with the clock buffers and 1,593 hold buffers.

Diagnosis and next steps: timing is met at global route with a few ps at
CLK_PB and CLK_LL, the worst paths being the encapsulator's output word
and the upstream header buffer's empty flag. Detailed routing was started
from this database. Not checked here: the fast corner after global route,
the shift mode, and skew with routed parasitics.

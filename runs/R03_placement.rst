R03: placement at the real clocks
=================================

``make place`` at commit ``aaf43fd`` with ``BUFFER_LANES=16`` and 6
threads, from an empty build folder: 11 minutes. Timed at the slow corner
(SS, 0.63 V, 100 C) with the functional SDC, 5% derates, 10% on the
macros, the setup uncertainties of the limits and ideal clocks.

.. image:: R03_place.png

The floorplan is as the specification derives it: a core of 172.80 by
108.00 um (die 177.12 by 112.32 um), the downstream macros in a row along
the north edge and the upstream macros along the south edge, every macro
R0 with its pins to the west and a 10.8 um channel of rows west of each
column, and a 21.6 um gap in the south row for the clock unit and the
south pins. ``make check-floorplan`` passes all twelve of its checks.

.. code-block:: text

   CLK_LL period_min = 2651.00 fmax = 377.22
   CLK_PB period_min = 1607.53 fmax = 622.07
   CLK_TP period_min = 687.59 fmax = 1454.36
   wns max 0.0
   tns max 0.0

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ps)
     - Worst setup slack (ps)
     - Worst path
   * - CLK_TP
     - 888.9
     - +201.3
     - reset warning into the transport send port registers
   * - CLK_PB
     - 1,777.8
     - +170.3
     - encapsulator CRC-32, 20 levels
   * - CLK_LL
     - 3,555.6
     - +29.0
     - ``tp_rx.wr_ptr`` to ``quiet_ll``, a CLK_TP to CLK_LL crossing
   * - reset pins
     - 888.9 (bound)
     - +860.3
     -

Against R01 the crossing into CLK_LL moved from -660.8 ps to +29.0 ps.
Worst hold is -4.1 ps at the hub port registers (``hub_up_data`` into
``hub_rx.word_data``) with ideal clocks,
which the clock tree and hold repair must clear.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              573014        187729           32.76%             0 /  0 /  0
   M3              779941        166325           21.33%             0 /  0 /  0
   M4              602146         60986           10.13%             0 /  0 /  0
   M5              630983         19853            3.15%             0 /  0 /  0
   M6              480450        118913           24.75%             0 /  0 /  0
   M7              484768          1220            0.25%             0 /  0 /  0
   Total          3551302        555026           15.63%             0 /  0 /  0

Global routing of the placed database shows no overflow.

Cell count
----------

.. list-table::
   :header-rows: 1

   * - ``BUFFER_LANES``
     - Synthesized cells
     - Area (um2)
     - Placed logic cells
   * - 16
     - 44,381
     - 6,962
     - 43,333
   * - 8 (synthesis only, commit ``35be8d9``)
     - 42,540
     - 6,716
     -

Placed logic cells leave out the 4,588 tap cells and 10,329 tie cells;
9,278 of the ties hold the scan inputs until the chains are stitched. At
16 lanes the design comes nearest the planned 50,000 cells, so
``BUFFER_LANES`` stays at 16. Utilization is 53.6% at the floorplan and
57% after placement (10,631 um2 with taps, ties and buffers).

Not checked: hold with a clock tree, the fast corner, shift mode, and the
scan chains, which are not stitched yet.

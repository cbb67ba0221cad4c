R14: fast-corner hold repaired on global-route parasitics
=========================================================

In R12 the hold repair at FF after the clock trees added 4,744 hold
buffers, about 9% of the cells, at a 20 ps margin over the constraints'
8 ps hold uncertainty. The margin was set because placement parasitics
had read FF hold about 19 ps better than extraction on an earlier
placement (R08). This run measures where that difference comes from on
R12's own layout, moves the FF hold repair to after global routing with
layer RC fitted to extraction, and derives a smaller margin from the
measured correlation.

The run consists of timing sessions at FF on R12's databases
(``6_2_cts_setup``, ``6_3_cts_hold``, ``6_cts``, ``7_grt``, and
``9_final`` with sign-off's ``parasitics/FF.spef``) and of ``make grt`` at
``b94508b`` from R12's ``5_scan`` stage, on three pinned cores. The scan stage was made again
because ``flow/scan.tcl`` had changed in form since R12, and gave R12's
chains and report byte for byte. Detailed routing, extraction and
sign-off were not run.

Hold buffers in R12
-------------------

FF hold before the repair, as ``flow/repair.tcl`` loaded ``6_2_cts_setup``
(placement parasitics), was -21.9 / -18.3 / -24.4 ps at CLK_LL / CLK_PB /
CLK_TP (TNS -1,122.1 / -3,851.5 / -28.3 ps), and -14.6 ps in shift mode
on ``6_3_cts_hold``.

A buffer is attributed to an endpoint by following its output net forward
through the other new buffers and through logic to the first register,
macro or output pin. Only endpoints that were below the 20 ps target
before the repair count, and a buffer that reaches several of them is
shared equally between them. The endpoint class comes from its worst hold
path before the repair: a register-file pin by the clock of its check, an
``SI`` pin as a chain link, and otherwise a crossing or a path within one
domain by the clocks of the path.

.. list-table:: Endpoints below the target before repair, and buffers added (R12)
   :header-rows: 1

   * - Endpoint class
     - Below 0 ps
     - Below 20 ps
     - Worst (ps)
     - Buffers, functional
     - Buffers, shift
   * - Chain links (``SI``)
     - 345
     - 4,047
     - -21.9
     - 3,861
     - 8
   * - Macro inputs, CLK_PB
     - 262
     - 310
     - -18.3
     - 224
     - 3 (SCAN_CLK)
   * - Macro inputs, CLK_LL
     - 5
     - 134
     - -10.2
     - 99
     - 
   * - Macro inputs, CLK_TP
     - 0
     - 0
     - 
     - 0
     - 
   * - Crossings CLK_TP and CLK_PB
     - 9
     - 183
     - -1.5
     - 174
     - 
   * - Crossings into CLK_LL
     - 0
     - 28
     - +0.4
     - 26
     - 
   * - Within CLK_TP
     - 3
     - 134
     - -24.4
     - 135
     - 
   * - Within CLK_LL
     - 69
     - 173
     - -8.5
     - 143
     - 
   * - Within CLK_PB
     - 0
     - 102
     - +7.0
     - 79
     - 
   * - Register-file pins above the target, reached beside others
     - 
     - 
     - 
     - 3
     - 
   * - Within SCAN_CLK (shift mode)
     - 
     - 
     - 
     - 
     - 10
   * - Total
     - 
     - 
     - 
     - 4,744
     - 21

Chain links take 81% of the buffers. Their paths run from one scan
register's QN to the next one's ``SI``, mostly with no logic between, and most of them
stood between 0 and 20 ps, so the margin rather than a miss set their
count.

Where the difference comes from
-------------------------------

The three kinds of parasitics were compared on one netlist, R12's
``7_grt`` (placement and global-route parasitics) against ``9_final``
with sign-off's extraction. The table covers the 4,989 endpoints whose
extracted FF hold slack is below 30 ps. A positive difference means that
the estimate reads hold better than extraction.

.. list-table:: FF hold slack, estimate minus extraction (ps)
   :header-rows: 1

   * - Parasitics
     - Mean
     - 99th pct.
     - 99.9th pct.
     - Largest
     - Above 10 ps
     - WNS LL / PB / TP
   * - Placement, platform RC
     - +1.3
     - +16.3
     - +23.6
     - +24.8
     - 151
     - +14.4 / +14.0 / +6.5
   * - Global route, platform RC
     - +1.3
     - +10.8
     - +13.4
     - +14.8
     - 73
     - +9.2 / +1.1 / +1.3
   * - Global route, fitted RC
     - +1.3
     - +9.0
     - +11.2
     - +15.3
     - 24
     - +9.9 / +1.9 / +4.3
   * - Extraction
     - 
     - 
     - 
     - 
     - 
     - +5.6 / +4.2 / +6.1

Each slack was split into the launch clock arrival, the data path, the
capture clock arrival and the library hold time. Nearly all of the
difference is in the clock nets. Against extraction, placement parasitics
give a clock part of +1.1 ps on average (standard deviation 3.2 ps) and a
data part of 0.0 ps (0.7 ps). At the 217 endpoints that read more than
8 ps better, +12.6 of the +13.3 ps is clock. The register-file clock pins
arrive 6.0 ps earlier with placement parasitics than extracted, while the
clocks of the CLK_PB and CLK_LL registers arrive 2.8 and 3.8 ps later,
so the macro inputs read about 9 ps too optimistic. With global-route parasitics all clocks arrive 7 to
10 ps later than extracted and the macro pins 5.4 ps later. What is left
is again mostly at macro inputs. Of the 87 endpoints that read more than
8 ps better, 76 are CLK_PB inputs of the header buffers.

.. list-table:: Routed nets of R12 against the estimates
   :header-rows: 1

   * - Nets
     - Length (um)
     - Wire C, placement / global route (fitted RC) / extracted (fF)
     - Notes
   * - 1,415 clock nets
     - 28,636 estimated, 29,500 routed
     - 4,914 / 5,642 / 4,519
     - 53% of the routed length on M2 and M3, 42,319 vias; extracted
       resistance 49 ohm/um, half of it in vias, against the 19.3 ohm/um
       of M5 that placement assumes
   * - 50,535 signal nets
     - 322,749 estimated, 365,274 routed
     - 55,940 / 70,187 / 62,465
     - routed 13% longer than the Steiner estimate

For clock nets the length is right within 3% and the layer RC is what
misleads placement parasitics. Clock wires are estimated on M5, but the
detailed router drops to M2 and M3 to reach the sinks. For signal nets
the length is 13% short, which matters little for hold because the
critical data nets are short. Global routing overestimates both kinds of
net, the clock nets by 25%, which is why its clock arrivals are late.

Layer RC
--------

The per-layer values were fitted to this layout by least squares. For
each of the 32,638 nets of ``9_final`` longer than 1 um, the routed length
on each layer and the number of vias of each cut were taken from
``9_final.def``, and the total resistance and wire capacitance from
sign-off's ``FF.spef``. Resistance was fitted against lengths and via
counts (0.3% rms error per net), and capacitance against lengths alone
(total within 0.7%). The fitted via resistances (17.5 to 8.7 ohm) agree
with the platform's within 7%, so the platform's are kept.

.. list-table:: Layer RC, platform against fitted
   :header-rows: 1

   * - Layer
     - R platform (ohm/um)
     - R fitted
     - C platform (fF/um)
     - C fitted
   * - M2
     - 46.2
     - 29.7
     - 0.185
     - 0.170
   * - M3
     - 36.3
     - 31.3
     - 0.154
     - 0.150
   * - M4
     - 20.3
     - 18.0
     - 0.189
     - 0.177
   * - M5
     - 19.3
     - 19.0
     - 0.172
     - 0.178
   * - M6
     - 11.9
     - 11.9
     - 0.176
     - 0.194
   * - M7
     - 12.5
     - 12.5
     - 0.147
     - 0.181

Changes
-------

* ``flow/timing.tcl`` sets the fitted RC on M2 to M7 (``a85de03``).
* ``flow/grt.tcl`` starts the incremental route before slew and setup
  repair. R12 started it after them, so it saw no change. Loaded from
  R12's ``7_grt``, 177 pins on 168 nets had no route, and none from this
  run's ``7_1_grt`` (``3fce8ef``).
* FF hold is repaired after global routing, on global-route parasitics,
  by ``flow/grt_repair.tcl``: once in functional mode and once in shift
  mode, each in its own session. The tree stage repairs setup and SS hold
  as before (``a2694db``).
* The margin is 12 ps. With the fitted RC, global-route parasitics read
  hold at most 11.2 ps better than extraction at 99.9% of the endpoints
  above, and 15.3 ps at worst. Two endpoints lie above 12 ps, by at most
  3.3 ps, which the ECO's threshold swaps can cover.
* The incremental route after the functional repair left 346 overflows.
  The functional session therefore routes the block globally again in
  full (0 overflows), which took CLK_PB hold from +12 to -13.3 ps, and
  repairs hold a second time with an incremental route. The shift session
  does not route in full, since in the run at ``41d3301`` that cost 89
  more shift buffers (``4803ce5``, ``41d3301``, ``048d385``).
* The hold buffers and the full route took SS setup from +2.0 / +35.8 ps
  to -10.4 / -23.8 ps at CLK_LL / CLK_PB, so a last session repairs setup
  at SS on global-route parasitics (``b94508b``).

Result
------

``make grt`` at ``b94508b`` took 21 minutes on three cores, from the
clock trees to the end of the last repair session. Figures below are
from its reports and from separate timing sessions on ``7_grt`` with
global-route parasitics.

.. code-block:: text

   7_2_grt_hold.log  [INFO RSZ-0032] Inserted 1947 hold buffers.
                     Total  2493880  711067  28.51%  5 / 1 / 346   (incremental)
                     Total  2490984  685109  27.50%  0 / 0 / 0     (full route)
                     [INFO RSZ-0032] Inserted 264 hold buffers.
                     Total  2490984  685249  27.51%  0 / 0 / 0     (incremental)
   7_3_grt_shift.log [INFO RSZ-0032] Inserted 6 hold buffers.
   7_grt.rpt         after repair at ss, 0 cells added
                     CLK_LL / CLK_PB / CLK_TP setup +5.7 / +14.1 / +51.1 ps

Hold buffers were attributed as for R12, against the endpoints below
12 ps before each session. The shares are rounded.

.. list-table:: Hold buffers added at FF, R12 against R14
   :header-rows: 1

   * - Endpoint class
     - R12, tree stage
     - R14 below 12 ps before
     - R14, global route
   * - Chain links (``SI``), functional
     - 3,861
     - 1,446
     - 1,513
   * - Macro inputs, CLK_PB
     - 224
     - 263
     - 199
   * - Macro inputs, CLK_LL
     - 99
     - 86
     - 79
   * - Crossings CLK_TP and CLK_PB
     - 174
     - 180
     - 185
   * - Crossings into CLK_LL
     - 26
     - 20
     - 21
   * - Within CLK_TP, CLK_LL, CLK_PB
     - 135, 143, 79
     - 65, 32, 17
     - 115, 71, 21
   * - Others
     - 3
     - 
     - 8
   * - Shift mode
     - 21
     - 6
     - 6
   * - Total
     - 4,765
     - 
     - 2,217

.. list-table:: Global route, R12 against R14
   :header-rows: 1

   * - Figure
     - R12 ``7_grt``
     - R14 ``7_grt``
   * - FF hold, functional (ps, LL / PB / TP)
     - +9.9 / +1.9 / +4.3
     - +12.0 / +12.0 / +12.1
   * - FF hold, shift (ps)
     - +1.9
     - +12.0
   * - SS setup (ps, LL / PB / TP)
     - +18.4 / +64.6 / +50.8
     - +5.7 / +14.1 / +51.1
   * - Cells, without macros, taps and fill
     - 51,627
     - 49,109
   * - Cell area (um2)
     - 8,088
     - 7,832
   * - Overflow, last route
     - 0
     - 28 (max 1 on one edge)
   * - Global-route wire length (um)
     - 490,754
     - 485,006 (full route)

All R12 figures in this table were timed again with the fitted RC, so
they differ from R12's own reports. The overflow of 28 is what the last
session's incremental route reports on the database loaded from the
functional session, whose own incremental route reported none.

To correlate with R12's extraction, each endpoint's R14 slack was
corrected by the difference that the same endpoint showed in R12 between
global-route parasitics and extraction. Of the 19,495 endpoints in all
three sets, none is predicted below 0 ps and three below 4 ps, the
lowest at +1.1 ps. At the 4,989 endpoints that were below 30 ps in R12's
extraction, R14's global-route slack lies 1.6 ps above R12's extracted
slack on average (median 1.0 ps).

After the tree-stage change that holds the clock gates' test enables
before the scan constraints are read was merged, ``make grt`` ran again
at ``2434e25``. Every stage up to ``7_2_grt_hold`` gave the same database
byte for byte. The shift session now read -24.3 ps before its repair and
added 18 buffers (11 on chain links), and the last incremental route
reports 95 overflows (at most 3 on one edge). FF hold reads +12.0 ps in
both modes and SS setup +5.7 / +14.1 / +51.1 ps, with 49,121 cells and
7,834 um2.

Not checked
-----------

The new layout was not routed in detail, extracted or signed off, so the
12 ps margin rests on R12's correlation alone. Shift-mode hold was not
correlated with extraction separately and takes the functional margin.
The comment on the setup session in ``flow/grt_repair.tcl`` was given
this run's figures after it ran, which changes no command. The fit used R12's layout,
on which the hold buffers of the old flow stand. The register-file clock
pins remain the least well estimated endpoints at every stage.

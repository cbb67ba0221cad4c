R21: hand-off views for release 1.0.1
=====================================

The run has two parts. The first is one ``make signoff`` from an empty
build folder on a clean checkout of ``7c9ed6c`` (release 1.0 with the ECO
box procedure of ``c236d6a`` and documents), with 14 cores for sign-off,
from 10:22 to 12:43 UTC. The second ran the new view and check targets of
``b507a8a`` on that build's ``10_eco``, in a folder of links to it:
``make views``, ``make check-sdc``, ``make check-model`` and ``make rc-fit``,
and the three new faults by hand on copies of the views.

Layout
------

The first part ended ``SIGNOFF PASS u3a: 30 passed`` (record 22 of 22;
not applicable: frozen, antenna, rebuilt, levels), with every own check of
``7c9ed6c`` passing. Its figures equal R19's: setup +4.035 ps at SS and
hold +3.17 ps at FF in both modes, clock slew 51.8 ps, skew 53.1 ps,
IR drop 1.24%, 47,856 cells of 7,716 um2, 390,716 um of wire and idle
power 7.8%. R19's files were lost with its machine, so the databases could
not be compared byte for byte. Synthesis to detailed route took 1 h 17 min,
the ECO finished at 12:03, and the whole sign-off run with the views and
own checks at 12:43, so the call took 2 h 20 min.

Standalone constraints
----------------------

``flow/views_sdc.tcl`` writes ``u3a.MODE.CORNER.sdc`` for both modes at
each corner, 898 port delays in functional mode and 962 in shift mode.
The functional files count from two reference registers
(``tp_rx.data_issued[1]_reg`` and ``hub_rx.db_commit_bad_reg`` at SS in
the first trial), and the hub and sideband delays count from the virtual
clock ``CLK_LL_PORTS``. In a first version they counted from CLK_LL
itself. The plain sta session then read the hub outputs up to 42.9 ps
better than sign-off without pessimism removal, because the timer credits
the generated clock's source path inside the block to a port delay that
has no clock pin. On a tree-stage database the shift files matched
sign-off exactly from the start, and the output delays first had the early
and late arrivals swapped, which cost 48.2 ps.

``make check-sdc`` on ``10_eco`` passed at every corner in both modes.
The whole block's worst slacks in the plain session equal sign-off's
report to 0.01 ps in all twelve cases:

.. list-table:: Worst slack, plain sta on the standalone constraints (ps)
   :header-rows: 1

   * - Mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - Functional
     - +4.03 / +35.01
     - +264.48 / +16.00
     - +330.84 / +3.17
   * - Shift
     - +5,985.60 / +35.01
     - +6,097.54 / +16.00
     - +6,159.96 / +3.17

Every port's slack equals sign-off's without pessimism removal within
0.001 ps, except on the hub and sideband ports. There the written files
lose sign-off's pessimism removal on the path to the reference register,
24.5 ps at SS, 16.5 at TT and 12.7 at FF. The worst hub hold slack is then
+46.5, +26.6 and +12.6 ps, against sign-off's +71.0, +43.1 and +25.2 ps.
The transport and scan ports lose nothing.

Shift-mode model
----------------

``make views`` wrote ``u3a.shift.CORNER.lib`` and ``.min.lib`` with 68
setup and hold values (``scan_in`` and ``scan_en``) and 32 clock-to-output
tables (``scan_out``). It dropped 244 arcs that ``write_timing_model`` had
kept on functional pins and from ``scan_en`` to ``scan_out``. Its first
version missed the flat block on ``scan_en`` by 15.5 ps in setup and
8.1 ps in hold, on the tree-stage database of this build. The port's
driver slows the first of ``scan_en``'s nine loads, and the early analysis
sees 9.2 of the 12.7 fF that the model gives. Both models now read their
margins with the driving cell's edge and give the early model the lowest
load.

.. list-table:: Model slack less flat slack on 10_eco (ps)
   :header-rows: 1

   * - Ports
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - Transport
     - -1.2 to +1.2 / -1.0 to +1.3
     - -0.5 to +0.4 / -0.3 to +0.6
     - -0.1 to 0.0 / 0.0 to +0.1
   * - Hub
     - -25.8 to -23.3 / -25.5 to -23.0
     - -17.1 to -16.1 / -16.8 to -15.8
     - -12.9 to -12.7 / -12.6 to -12.4
   * - ``scan_in``
     - -1.1 to -1.0 / +0.7 to +0.8
     - -0.3 to -0.2 / 0.0 to +0.1
     - 0.0 to +0.1 / -0.5
   * - ``scan_en``
     - -4.1 / +2.2
     - -3.4 / +1.7
     - -3.4 / +1.8
   * - ``scan_out``
     - +0.7 / -1.0
     - 0.0 / -0.2
     - -0.5 / +0.1

All six model checks passed. In R19 the transport ports read +2.7 to
+4.1 ps at SS setup.

Faults
------

Each fault was planted in a copy of the views and its check was run.
``standalone_delay_changed`` moved ``tp_rx_valid``'s late input delay by
10 ps, and ``check-sdc`` failed at SS (standalone 195.11 ps against
sign-off's 205.11 ps). ``standalone_sources_helper`` added a ``source``
line to the shift file at FF, which failed at FF. ``shift_model_scan_en``
cut 20 ps from ``scan_en``'s setup margin in the shift model at SS, and
``check-model`` failed there (model 4,867.7 ps against flat 4,851.8 ps).

Layer RC
--------

``make rc-fit`` fitted 30,825 nets of ``9_final`` against sign-off's
``FF.spef`` in 11 s.

.. list-table:: Layer RC fitted on this build against flow/timing.tcl
   :header-rows: 1

   * - Layer
     - R fitted / flow (ohm/um)
     - C fitted / flow (fF/um)
   * - M2
     - 29.69 / 29.70
     - 0.1710 / 0.1696
   * - M3
     - 31.29 / 31.28
     - 0.1507 / 0.1504
   * - M4
     - 18.01 / 18.01
     - 0.1765 / 0.1772
   * - M5
     - 18.99 / 18.99
     - 0.1713 / 0.1776
   * - M6
     - 11.87 / 11.87
     - 0.1953 / 0.1940
   * - M7
     - 12.51 / 12.50
     - 0.2009 / 0.1808

Resistance agrees within rounding. Capacitance differs by more than its
rounding on every layer, by 3.7% on M5 and 11% on M7, which carries
6,182 um of wire. The fitted values predict the total resistance within
0.06% (0.26% rms per net) and the total capacitance within 0.7% (17.8%
rms per net). The flow keeps its values in this release.

Not run
-------

The release run of 1.0.1, one ``make signoff`` on a clean checkout of
``b507a8a`` with ``--release``, was not run. The new checks, faults and
views in ``make signoff`` have therefore run only as separate targets on
this build, and sign-off's own fault check has not yet run the three new
faults.

R28: release 1.2, the first run with spare cells
================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` from an empty
build folder on a clean checkout of ``f61e4a0``, from 04:58 UTC. Synthesis
to the end of the detailed route took 42 minutes, with the route at 12
threads in 27 minutes (violations 8,339, 963, 481, 14, 0; R19 took five
passes from 13,192). The call stopped 47 minutes in, in the scripted ECO.
The build was then taken on by hand with the two mends below, and a
sign-off run without the RTL checks judged its ``10_eco``.

The spare stage
---------------

.. code-block:: text

   cluster    kind                       x         y  cells     area     lo_fF     hi_fF
   spare_00   clock_unit           101.198    53.448     25    3.047      25.2      24.6
   spare_01   link_state           150.696    46.058     25    3.047      24.9      24.7
   ...
   55 clusters, 1375 spare cells (ties included), 167.6 um2, 2.37% of the 7070.2 um2 of standard cells placed
   largest tie load 55% of 46.08 fF

The 55 clusters are 23 on the checkerboard, 13 moved out of macros and
channels, 14 added where no centre reached, and one at each of the five
control units. ``make check-spares`` passed every item, the farthest point
16.88 um from a spare of some kind (at most 19). The clock unit's cluster
stands 3 um from ``clock_unit.idle_next_reg``.

Two stops in the ECO
--------------------

The shift-mode ECO at FF stopped on an assertion inside OpenSTA:

.. code-block:: text

   stl_vector.h:1149: ... operator[](size_type) const [with _Tp = sta::TableBlock<sta::Edge>*; ...]: Assertion '__n < this->size()' failed.
    7# sta::Properties::getProperty(sta::PathEnd*, std::basic_string_view<char, std::char_traits<char> >)

Shift-mode hold at FF read -1.1 ps at two register-file inputs before the
ECO, the first time that session had several misses under its 2 ps
margin. The hold swaps took the path ends once and read them again after a
swap had rebuilt the timing, so the second read hit a path end that no
longer existed. ``276cbf4`` takes the endpoints before the first swap;
the session then kept one swap and added nine hold buffers (hold +2.0 ps).

The ECO's route then stopped on ``ODB-0362`` (a marked cell taken out) and,
with the cells' marks cleared, on ``ODB-0372`` (a pin disconnected from a
marked net): its scratch copy takes every cell outside the routing window
out, spares included. ``b2e55c3`` clears the marks of nets and cells in the
scratch copy alone. The route of 21 nets then took 69 s with no violation,
and two more routes after the spacing check left no marker.

Result on the finished ECO
--------------------------

Sign-off ran every check but the RTL group (lock, design, bench, coverage,
mutants), the faults and the record, at 6 cores, on the ``10_eco`` built by
hand. Every check passed except goals, which failed only on the bench's
figures that the run left out:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  constrained  19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   figures: ... cell_area_um2=7882.4 wire_length_um=3.9368e+05 power_mw=66.005 setup_slack_ns=0.011447 hold_slack_ns=0.002063

So the 110 spare flops with tied clocks pass ``constrained``, ``structure``
and ``equiv``, and the tie nets pass ``electrical`` (design review, rows
S1 and S9).

.. list-table:: R28 against release 1.0.1 (R19, R22)
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - R28
   * - Setup at SS, extracted
     - +4.035 ps
     - +11.447 ps
   * - Hold at FF, extracted
     - +3.17 ps
     - +2.063 ps (both modes)
   * - Cells placed, cell area
     - 47,856, 7,715.8 um2
     - 49,231, 7,882.4 um2 (1,375 spares of 167.6 um2)
   * - Hold buffers
     - 961 (R16)
     - 963
   * - Global-route overflow
     - 43
     - 43 (M4 28, M6 14, M2 1)
   * - Wire
     - 390,716 um
     - 393,676 um
   * - Power in the workload, leakage
     - 66.005 mW
     - 66.005 mW, leakage 2.197 mW
   * - Static IR drop
     - 1.24%
     - 1.24%

R29, at ``b2e55c3``, made the same layout from an empty folder: its
``9_final.odb`` and ``10_eco.odb`` are equal, byte for byte, to R28's
(sha256 793a1c067d16 and 4a34e06fb25f).

Hold buffers by class
---------------------

Each buffer added by a hold repair was followed from its output to the
first register, macro pin or port that it reaches, and shared equally
among the endpoints within the session's margin before the session, as in
run R16. The 68 buffers of the second functional pass, whose endpoints
were not within the margin before the session, were shared among the
endpoints within four levels of logic. The sessions were timed again from
the databases before them and gave the "before repair" lines of their
reports exactly. The scripts were scratch scripts and are not part of the
repository.

.. list-table::
   :header-rows: 1

   * - Class
     - R16, global route at FF, functional / shift
     - R28, tree stage at SS
     - R28, global route at FF, functional
     - R28, global route at FF, shift
   * - Scan chain links
     - 31.5 / 11
     - 0
     - 33.5
     - 11 (from ``scan_in``)
   * - Macro inputs, CLK_PB / CLK_LL / CLK_TP
     - 199 / 63.5 / 0
     - 0
     - 191 / 101 / 0
     - 0
   * - Crossing registers, CLK_TP and CLK_PB
     - 169
     - 0
     - 164
     - 0
   * - Crossings into CLK_LL
     - 22
     - 0
     - 15.8
     - 0
   * - Within CLK_TP / CLK_LL / CLK_PB
     - 3.3 / 40.1 / 194.7
     - 0
     - 3.5 / 21.6 / 188.2
     - 0
   * - Paths from input ports
     - 0 / 10 (R16 counted them within the domain)
     - 215 (CLK_TP 67, CLK_LL 148)
     - 13.4
     - 5
   * - All
     - 725 / 21
     - 215
     - 732
     - 16

R16's tree stage also added 215, all on input paths. ``7_grt`` holds 963
hold buffers of 98.3 um2 against R16's 961 of 98.1 um2. Macro inputs on
CLK_LL took 37.5 more and the paths within CLK_LL 18.5 fewer.

Not run
-------

The RTL checks, the faults, the record, the views and the own checks were
not run on R28's build. The metal-only ECO's trials use this build (run
R30).

R27: release 1.1 from a clean checkout in one call
==================================================

One ``make signoff-all SIGNOFF_CORES=10 SIGNOFF_IDLE_FLAGS=--record`` from
an empty build folder on a clean checkout of ``1f549da``, from 01:19 to
03:19 UTC, so the call took 2 h 00 min. Run R26's sign-off had ended a
few minutes before it started, and ``.ci/run`` ran beside it from 01:23
to 01:39.

* Release 1.0.1: synthesis to ``10_eco`` from 01:19 to 02:16, the views
  and the whole sign-off run of ``signoff/u3a.toml`` with the own checks
  beside it to 02:44.
* The ECO: 02:44 to 02:52 (the edit, two routes of 31 and 2 nets, the
  spacing and shorts checks after each, fill, GDS and parasitics).
* The ECO's views, and the whole sign-off run of
  ``signoff/u3a_idle.toml`` with ``--record`` and the own checks beside
  it, to 03:19.

Result
------

.. code-block:: text

   SIGNOFF PASS u3a: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   ...
   OPEN  mutants      1 of 2 items passed, 562 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN u3a_idle (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

``10_eco.odb`` is equal, byte for byte, to runs R22's and R25's (sha256
``bb9e24c9...``), and ``11_idle.odb`` to run R26's (sha256
``7405b047...``), so every figure of R26 stands again. The goals pass:
16 cells added (at most 16), 4 removed (at most 4) and 36 nets rerouted
(at most 52). The frozen table, routing, DRC, LVS, timing in both modes at
every corner, equivalence with the patched netlist, gate-level simulation
(24 of 24 on the patched netlist and on the layout's) and the bench's
twelve runs on the patched copy pass. The one open item is the patched
copy's mutants, 25 of 30 against 26, as in R23, R24 and R26
(``signoff/pending``).

The own checks, on release 1.0.1's layout and then on ``11_idle``, all
passed; those of ``11_idle``:

.. code-block:: text

   CLOCKS PASS at ss
   CLOCKS PASS at tt
   CLOCKS PASS at ff
   SLVT PASS: 1636 of 47868 cells, 3.4% against 32%
   UTILIZATION PASS: 53.5% at the floorplan against 54%, 58.5% on the final layout
   SCAN SHIFT PASS: 16 chains, 64 bits compared on each, 723 cycles
   IDLE POWER PASS: 3.948 mW in emulated U2 against 50.669 mW in the workload, 7.8% of 15%
   FOUR-STATE PASS

The model and SDC checks passed in both modes at SS, TT and FF (twelve
lines, not shown). ``runs/signoff.csv`` holds the rows of ``u3a_idle``
that this run recorded; the rows of ``u3a`` are release 1.0.1's, which
this run did not record again.

Figures
-------

.. list-table:: R27 (release 1.1) against release 1.0.1 (R22)
   :header-rows: 1

   * - Figure
     - R22
     - R27
   * - Setup at SS, extracted
     - +4.035 ps
     - +4.016 ps
   * - Hold at FF, both modes
     - +3.17 ps
     - +3.16 ps
   * - Cells added, removed, moved; nets rerouted
     - 
     - 16, 4, 0; 36
   * - Cells placed, cell area
     - 47,856, 7,716 um2
     - 47,868, 7,717 um2
   * - Wire
     - 390,716 um
     - 390,872 um
   * - Clock slew at TT, skew, IR drop
     - 51.8 ps, 53.1 ps, 1.24%
     - 51.8 ps, 53.1 ps, 1.24%
   * - Idle power against the workload
     - 3.944 against 50.664 mW
     - 3.948 against 50.669 mW
   * - Total power (sign-off, TT)
     - 66.0 mW
     - 66.0 mW
   * - Mutants, coverage
     - 26 of 30; 96.3% lines, 96.2% branches
     - 25 of 30; 96.3% lines, 96.2% branches

Layout
------

.. image:: R27_eco.png

``make idle-picture``: the ECO's area of ``11_idle`` with M2 (blue), M3
(green) and the 16 new cells (red); the two flops are the long cells at
the upper left.

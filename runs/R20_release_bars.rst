R20: the release bars on R19's build
====================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=14`` was called at
03:47 UTC in run R19's build folder, on the same clean checkout of
``3504851`` (R19's record left ``runs/signoff.csv`` unchanged, so the
checkout had no change). Make kept every stage and the ECO, since their
inputs' content had not changed; sign-off extracted ``9_final`` again
(the copied SPEF was equal, so the ECO was not started again); the
hand-off views were written again from ``10_eco`` and the own checks ran
again beside the whole ``signoff run signoff/u3a.toml --release``. It
ended at 04:20:46 UTC (33 min from the call).

.. code-block:: text

   PASS  faults       7 of 7 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS u3a: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``report.json`` says ``"release": true`` and lists no check as not run.
The record check compared the run's figures with ``runs/signoff.csv`` as
R19 wrote it: every figure equal (for example hold 0.00317 ns, recorded
as 0.00317; cell area 7,715.8 um2, recorded as 7,715.8). The figures are
R19's, given in its record.

Own checks on ``10_eco``, all PASS: clocks at SS, TT and FF, SLVT 3.4%
(1,636 of 47,856), utilization 53.5% at the floorplan, scan shift through
16 chains in 723 cycles, four-state, idle power 7.8% (3.944 against
50.664 mW at TT) and the model check at SS, TT and FF with no slack
outside its 5 ps tolerance. The views (Liberty at SS, TT and FF for late
and early analysis, abstract LEF, GDS, netlist, SPEF at each corner, the
SDC of each mode, the context constraints and the insertion report) were
built in ``build/u3a/views``.

What it decided
---------------

Release 1.0 is commit ``3504851`` with the layout of run R19: one ``make
signoff`` from an empty build folder ended SIGNOFF PASS (R19), and the
release bars pass on that build (R20).

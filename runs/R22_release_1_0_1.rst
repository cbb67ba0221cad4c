R22: release 1.0.1
==================

One ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=14`` from an
empty build folder on a clean checkout of ``b450d39``, from 18:00 to
19:19 UTC on a faster machine than R21's. Synthesis to detailed route
took 38 minutes, the ECO ended at 18:52, the views at 18:56, and the whole
sign-off run with ``--release`` and the own checks beside it at 19:19, so
the call took 1 h 19 min.

Result
------

The whole run ended ``SIGNOFF PASS u3a: 30 passed; not applicable:
frozen, antenna, rebuilt, levels`` with the release bars, the record
22 of 22 and the faults 10 of 10. The three faults of the hand-off views
(``standalone_delay_changed``, ``standalone_sources_helper`` and
``shift_model_scan_en``) ran in sign-off's fault check for the first
time, and each was caught. Every own check passed:

.. code-block:: text

   CLOCKS PASS at ss
   CLOCKS PASS at tt
   CLOCKS PASS at ff
   SLVT PASS: 1636 of 47856 cells, 3.4% against 32%
   UTILIZATION PASS: 53.5% at the floorplan against 54%, 58.5% on the final layout
   SCAN SHIFT PASS: 16 chains, 64 bits compared on each, 723 cycles
   FOUR-STATE PASS
   IDLE POWER PASS: 3.944 mW in emulated U2 against 50.664 mW in the workload, 7.8% of 15%
   MODEL PASS in func mode at ss, 0 slacks outside the tolerance of 5.0 ps
   MODEL PASS in shift mode at ss, 0 slacks outside the tolerance of 5.0 ps
   SDC PASS in func mode at ss, 0 failures with a tolerance of 0.5 ps
   SDC PASS in shift mode at ff, 0 failures with a tolerance of 0.5 ps

The model and SDC checks passed in both modes at SS, TT and FF (twelve
lines, six shown).

Figures
-------

.. list-table:: R22 against R21 and R19
   :header-rows: 1

   * - Figure
     - R19 and R21
     - R22
   * - Setup at SS, extracted
     - +4.035 ps
     - +4.035 ps
   * - Hold at FF, both modes
     - +3.17 ps
     - +3.17 ps
   * - Skew at crossing registers and macro pins (sign-off)
     - 53.1 ps
     - 53.1 ps
   * - Clock pin slew at TT
     - 51.8 ps
     - 51.8 ps
   * - Static IR drop
     - 1.24%
     - 1.24%
   * - Cells placed, cell area
     - 47,856, 7,716 um2
     - 47,856, 7,716 um2
   * - Wire
     - 390,716 um
     - 390,716 um
   * - Idle power against the workload
     - 7.8%
     - 7.8%

The files of R19 and R21 were lost with their machines, so the databases
were compared by their figures, which are equal to the last digit given
in both records. The sha256 sums of R22's databases are kept for later
runs to compare with, for example ``9_final.odb`` a47907978977... and
``10_eco.odb`` bb9e24c92167... (first twelve digits).

``make rc-fit`` on this build gave R21's values (M5 capacitance 0.1713
against 0.1776 fF/um in ``flow/timing.tcl``, M7 0.2009 against 0.1808),
and ``make check-sdc`` read the largest pessimism removal at a port as
24.46 ps (``hub_up_data[3]`` setup at SS), as in R21.

Not run
-------

CI (``.ci/run``) was not run again for ``b450d39``, whose flow changes
against ``b507a8a`` (where CI passed) are the two lines of the review
mend.

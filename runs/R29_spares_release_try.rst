R29: release 1.2 from an empty folder, failed on the faults
=============================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` from an empty
build folder on a clean checkout of ``b2e55c3``, from 06:04 to 07:33 UTC
(1 h 29 min), with run R30 and the last stages of R28 beside it. Its
``9_final.odb`` and ``10_eco.odb`` are equal, byte for byte, to R28's
(sha256 793a1c067d16 and 4a34e06fb25f), so the ECO that R28 finished by
hand is the ECO of ``b2e55c3``.

Result
------

.. code-block:: text

   ERROR faults       8 of 11 items passed, 779 s
         error slvt_swap: the fault's build failed ... [ERROR ODB-0368] Attempt to change master of dont_touch instance spare_42_OA21x2_0
         error shift_model_scan_en: the command fails without the fault: ... check-model] Error 1
         error hub_relation_dropped: the command fails without the fault: ... check-model] Error 1
   SIGNOFF FAIL u3a (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed, bench, coverage and mutants (26 of 30, 19 of 20)
among them, with R28's figures: setup +11.447 ps at SS, hold +2.063 ps at
FF, 49,231 cells, 393,676 um of wire, 66.005 mW, IR drop 1.24%. The own
checks passed but one:

.. code-block:: text

   SLVT PASS: 1632 of 49231 cells, 3.3% against 32%
   UTILIZATION PASS: 53.5% at the floorplan against 54%, 59.4% on the final layout
   SCAN SHIFT PASS: 16 chains, 64 bits compared on each, 723 cycles
   IDLE POWER PASS: 3.939 mW in emulated U2 against 50.665 mW in the workload, 7.8% of 15%
   MODEL FAIL in shift mode at ss, 1 slacks outside the tolerance of 5.0 ps
   FAIL scan_en setup: model 4846.0 ps, flat 4851.2 ps (4851.2 ps without pessimism removal)

The model check stopped ``make post-place-checks``, so ``check-sdc``,
``rc-fit`` and ``check-spares-final`` did not run in R29.

Causes and mends
----------------

``scan_en``'s buffer tree leaves six flops on the port's own net. Its
load grew from 12.7 fF (release 1.0.1, run R21) to 16.4 fF, 9.2 to
12.7 fF of pins and 3.8 fF of wire. The shift model lumps that wire into
the pin, so the level above's BUFx4 drove 16.4 fF lumped where the flat
block's driver sees the net's resistance, and the model read scan_en's
setup 5.2 ps below the flat block (release 1.0.1: 4.1 ps). ``4973f99``
gives ``scan_en`` a port buffer in the shift-mode ECO, as every other
logic input has. On a copy of R29's build the ECO then added that one
buffer at SS, the pin fell to 1.4 fF, and the model read 1.0 ps below the
flat block (setup) and 0.8 ps above it (hold), where the tolerance is
5 ps. Setup and hold of the ECO's sessions were otherwise those of R28.

The SLVT fault swaps every logic cell to SLVT, and OpenDB refuses to
swap a cell marked do-not-touch. ``4973f99`` leaves the marked spares out
of the swap; on R29's ``10_eco`` the fault then moved 36,911 cells and
the check failed as it should (78.3% against 32%).

Run R31 is the next call from an empty folder, with release 1.2.1's ECO.

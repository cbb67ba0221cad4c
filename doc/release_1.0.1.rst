Release 1.0.1
=============

Release 1.0.1 of Bantayan-U3A is commit ``b450d39`` with the routed block
``10_eco`` of run R22: one ``make signoff SIGNOFF_FLAGS=--release`` from an
empty build folder on a clean checkout of that commit. It ended SIGNOFF
PASS at ``u3a`` with 30 checks passed under the release bars, the faults
10 of 10 and the record 22 of 22, and every own check passed. The layout
and its figures are those of release 1.0.

What changed from 1.0
---------------------

The layout, the RTL and the testbench are unchanged. The release mends the
hand-off views:

* The views hold standalone constraints, ``u3a.MODE.CORNER.sdc`` for the
  functional and shift modes at SS, TT and FF, with every clock, latency
  reference and port delay written as a number. ``make check-sdc`` times
  ``u3a.v`` with the SPEF and each file in a plain ``sta`` session and
  holds every port to sign-off's slack within 0.5 ps (Chip integration,
  section Standalone constraints).
* A shift-mode timing model, ``u3a.shift.CORNER.lib`` and its early twin,
  gives setup and hold at ``scan_in`` and ``scan_en`` and clock-to-output
  at ``scan_out`` on ``scan_clk``, with the context constraints for the
  level above in shift mode. The model check covers both modes at every
  corner.
* ``make rc-fit`` fits the layer resistance and capacitance to sign-off's
  extraction and prints them beside ``flow/timing.tcl``'s values. The
  capacitance of M5 and M7 differs from the flow's values by more than
  their rounding, and the flow is left as it is (Known limitations).
* Three faults (a changed port delay and a helper sourced from a written
  SDC, both caught by ``make check-sdc``, and a short ``scan_en`` margin
  in the shift model, caught by the model check) are part of sign-off's
  fault check.

Open and estimated
------------------

Nothing is open against the targets or the release bars. The register
files have a typical-only model, so their power, the IR drop and the
idle-power share rest on estimates. Known weaknesses that fail no check
are listed in the document Known limitations.

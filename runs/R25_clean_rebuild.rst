R25: release 1.0.1 rebuilt from a clean checkout, stopped at the ECO
=====================================================================

``make signoff-all SIGNOFF_CORES=8`` on a clean clone of ``545dd04`` with
an empty build folder, from 23:22 to 00:41 UTC, stopped by hand during
the release's sign-off run once ``33e9ca4`` had changed the idle ECO's
placement (run R26), so that its ECO would have used the superseded
scripts.

Result
------

Synthesis to ``10_eco`` took 62 minutes (23:24 to 00:26) on a machine
that also ran R26's trials. ``10_eco.odb`` is equal, byte for byte, to
run R22's (sha256 ``bb9e24c9...``), and so are the release's inputs of the
idle ECO. The ECO of release 1.1 therefore starts from the same database
on R22's build (R26) and in a clean checkout (R27).

Nothing of the release's sign-off was judged in this run.

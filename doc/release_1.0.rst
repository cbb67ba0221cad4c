Release 1.0
===========

Release 1.0 of Bantayan-U3A is commit ``3504851`` with the routed block
``10_eco`` of run R19: one ``make signoff SIGNOFF_FLAGS=--record`` from an
empty build folder on a clean checkout of that commit, through synthesis,
the layout, sign-off's extraction, the scripted ECO and the whole sign-off
run. It ended SIGNOFF PASS at ``u3a`` with 29 checks passed, and every own
check passed. Run R20 then ran ``signoff run signoff/u3a.toml --release``
on R19's build at the same commit, with the views built and the own
checks run again: SIGNOFF PASS with 30 checks passed, the record check
among them. R19's databases are equal to those of runs R16 (to
``9_final``) and R18 (``10_eco``), which were made at earlier commits in
one build folder. The commits after ``3504851`` change documents and run
records and, in ``c236d6a``, how the ECO's route and spacing check compute
the box around their nets (one procedure in place of two loops); ``make
eco`` with that commit on R19's build wrote a ``10_eco`` database equal,
byte for byte, to R19's, and no whole run has used it.

Contents
--------

The release holds the RTL of every unit, with the CRC package and the
mended counter 20, the testbench and its reference model, the constraints
of both modes, the flow from synthesis to the ECO, the sign-off
configuration and the documents. ``make signoff`` builds from it the
routed database and GDS of ``10_eco`` and the hand-off views (GDS, abstract
LEF, Liberty at SS, TT and FF for late and early analysis, the netlist,
SPEF at each corner, the SDC of each mode, the context constraints for the
level above and the clock insertion report). Chip integration is described
in the document Chip integration. No database, GDS, netlist or SPEF is
committed.

Measured figures
----------------

The figures of run R19 against the specification's targets stand in the
README's table of targets. In short:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - R19
   * - Setup at SS, extracted
     - at least 0
     - +4.0 ps
   * - Hold at FF, both modes
     - at least 0
     - +3.2 ps
   * - Skew at crossing registers and macro pins
     - 80 ps
     - 63.1 ps at SS
   * - Insertion delay at SS
     - 350 ps (CLK_TP), 420 ps (CLK_PB, CLK_LL)
     - 304.9, 313.0 and 306.1 ps
   * - Idle power against the workload
     - 15%
     - 7.8%
   * - Static IR drop
     - 2%
     - 1.24%
   * - SLVT share
     - 32%
     - 3.4%
   * - Hub throughput, each direction
     - 35.5 Gbps
     - 36.00 Gbps
   * - LGOOD latency
     - 5 CLK_LL cycles
     - 3
   * - Cells as placed
     - about 50,000
     - 47,856

Open and estimated
------------------

Nothing is open against the targets or the release bars.

The register files have a typical-only model, so their power, the IR drop
and the idle-power share rest on estimates (Chip integration, section
Estimates from the register-file model). Known weaknesses that fail no check are listed in
the document Known limitations.

R33: release 1.2 and release 1.2.1 in one call
================================================

``make signoff-all SIGNOFF_METAL_FLAGS=--record SIGNOFF_CORES=12`` from an
empty build folder on a clean checkout of ``5a6f86b``, from 15:39 to
17:27 UTC (1 h 48 min), with ``.ci/run`` on another clean clone beside it
from 16:05 (returned 0, ``make ci`` 757 s).

Release 1.2
-----------

The first part, ``make signoff``, rebuilt release 1.2: ``9_final.odb``
(sha256 793a1c067d16) and ``10_eco.odb`` (e7dfecc83cb7) are equal, byte
for byte, to R31's. Its sign-off ran without ``--record`` against R31's
rows:

.. code-block:: text

   SIGNOFF PASS u3a: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check passed on ``10_eco``, with R31's figures (clocks at SS, TT
and FF, SLVT 3.3%, utilization 59.4%, scan shift, four-state, idle power
3.939 against 50.665 mW, model and SDC in both modes at every corner, and
the spare check on the final layout).

Release 1.2.1
-------------

The ECO ran from 17:03 to 17:12 UTC (synthesis of the patched copy, the
cones and their mapping before it):

* the edit took R30's and R32's 18 spares (the two flops 3.0 and 4.6 um
  from ``clock_unit.idle_next_reg``) and retired 4 cells; no cell was
  added, removed, moved or resized;
* of its 37 nets, 9 only gained pins and kept their released wire with a
  branch added: the clock leaf ``clknet_leaf_7_clk_tp_free_regs`` and the
  scan enable ``net13297`` (two new pins each), ``_00073_``, ``_00084_``,
  ``_00108_``, ``_00110_``, ``_01700_``, ``clock_unit.ll_en`` and
  ``config_unit.ls_report_valid``; 28 were routed whole, and 4 nets went
  with the retired cells;
* the first route (37 nets, 71 s, router violations 0) left three corner
  spacing markers against held wires, on ``metal_eco_net10``,
  ``_00108_`` and ``config_unit.ls_report_valid``. The two branch nets got
  their released wire back, and the second route (one net and two
  branches, 50 s, around four keep-outs) left no marker;
* ``11_metal.odb`` is equal, byte for byte, to the one that the same
  scripts made on R31's build before the call (sha256 5b524b1d8686).

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF OPEN u3a_metal (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

Goals: cells added, removed and resized 0 (at most 0), cells moved 0, nets
rerouted 41 (at most 41). Frozen: ports, pins, pin order, outline,
placement, base layers and clock tree with 0 changes, the two spare flops
under ``except``. The record was written by this run (``--record``), so
sign-off judged it not applicable; the rows of ``u3a_metal`` in
``runs/signoff.csv`` are this run's. The mutants read 25 of 30 against 26
and stay in ``signoff/pending`` with release 1.1's reason.

With those rows committed (``4bb81fb``), ``signoff run
signoff/u3a_metal.toml -j 8`` without ``--record`` on R33's build, from
17:49 to 18:08 UTC, ended as follows:

.. code-block:: text

   PASS  goals        8 of 8 items passed
   PASS  record       30 of 30 items passed
   SIGNOFF OPEN u3a_metal (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults

Every own check passed on ``11_metal``:

.. code-block:: text

   CLOCKS PASS at ss
   CLOCKS PASS at tt
   CLOCKS PASS at ff
   SLVT PASS: 1632 of 49232 cells, 3.3% against 32%
   UTILIZATION PASS: 53.5% at the floorplan against 54%, 59.4% on the final layout
   SCAN SHIFT PASS: 16 chains, 64 bits compared on each, 723 cycles
   IDLE POWER PASS: 3.945 mW in emulated U2 against 50.670 mW in the workload, 7.8% of 15%
   FOUR-STATE PASS

The model and SDC checks passed in both modes at SS, TT and FF (twelve
lines), and the views were written from ``11_metal``.

.. list-table:: Before and after the ECO (sign-off, extracted)
   :header-rows: 1

   * - Figure
     - Release 1.2 (``10_eco``)
     - Release 1.2.1 (``11_metal``)
   * - Setup, func, SS
     - +11.468 ps, ``encap.fifo_rd[0]`` to ``encap.tx_data[52]``
     - +10.823 ps, ``tp_rx.rd_ptr[1]_reg/QN`` to ``quiet_ll_reg/D``
   * - Hold, func and shift, FF
     - +2.063 ps, ``up_header_buffer.wr_addr_q[2]`` to the register file's ``waddr_in[2]``
     - +2.063 ps, the same path
   * - Setup, shift, SS
     - +5998.5 ps
     - +5996.6 ps
   * - Wire length
     - 393,683 um
     - 393,915 um (+232)
   * - Power, TT
     - 66.005 mW (leakage 2.197)
     - 66.011 mW (leakage 2.197)
   * - IR drop
     - 1.24%
     - 1.24%

The wire changed on M2 to M6 (+80, +57, +82, +10 and +2 um) and not on
M1 or M7, and the frozen check's ``base_layers`` item read 0 changes.
Spares left after the ECO: 108 SDFHx1, 217 INVx1, 107
NAND2x1, 106 NOR2x1, 53 each of NAND3x1 and NOR3x1, 54 each of AO21x1 and
OA21x2, and 55 of every other kind, besides the four retired cells.

After the run, the patch decoding that the route's held wires and the
branch terminals shared became one procedure (``patch_boxes`` in
``flow/eco_wires.tcl``). ``make eco-metal`` with it on a copy of R33's
build wrote ``11_metal.odb`` equal, byte for byte, to R33's (sha256
5b524b1d8686), with the same two routes; no whole call has used it.

The picture shows the ECO's area in the routed layout, M2 in blue and M3
in green, with the taken spares in red and the retired cells in orange
(``make metal-picture``).

.. image:: R33_metal_eco.png

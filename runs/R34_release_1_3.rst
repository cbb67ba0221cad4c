R34: release 1.3 from a clean checkout
======================================

Release 1.3 changes the RTL, so the block was laid out again rather than
patched. One ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` ran
from an empty build folder on a clean checkout of ``c68d4b4``, from 05:34
to 07:06 UTC (1 h 31 min). Before its sign-off stage the checkout was
moved on to ``3dc85a6``, whose changes are the bench's tail-byte phase in
``crc_errors``, the pending list and documents; no input of a flow stage
changed, so the sign-off run judged the layout of ``c68d4b4`` with the
bench of ``3dc85a6``.

Trials before it
----------------

A build of ``4691d83`` (the RTL with release 1.1's idle fix and nothing
else) went to ``9_final`` and gave the idle-power breakdown with the
register files apart: the cells took 1.886 mW in idle against 12.341 mW
in the workload, 15.3%, over the limit of 15%. The per-instance powers of
the idle window showed the free CLK_TP branch's tree (about 0.47 mW) and
its 300 sinks as the largest part, and among them the 64 port data
registers of transport receive, loaded at every CLK_TP edge, at 1.375 uW
each (88 uW). Their load was made conditional on ``tp_rx_valid``
(``c68d4b4``), which synthesis turns into a register-bank clock gate.

A first call on ``5db229f`` (the merged RTL before that change) reached
the detailed route with setup +4.7 ps at SS after the global-route repair
and was stopped there for ``c68d4b4``.

Result
------

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  faults       11 of 11 items passed
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN u3a (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

The mutants read 25 of 30 (control 19 of 20), with the survivors 2, 11,
17, 27 and 28 of ``signoff/pending``. With R34's rows committed
(``ac0f892``), ``signoff run signoff/u3a.toml -D final=10_eco`` without
``--record`` on R34's build ended as follows (07:15 to 07:43 UTC):

.. code-block:: text

   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF OPEN u3a (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels
 Every own check passed on
``10_eco``:

.. code-block:: text

   CLOCKS PASS at ss / tt / ff
   SLVT PASS: 1641 of 48908 cells, 3.4% against 32%
   UTILIZATION PASS: 53.6% at the floorplan against 54%, 59.3% on the final layout
   SCAN SHIFT PASS: 16 chains, 64 bits compared on each, 723 cycles
   FOUR-STATE PASS
   IDLE POWER PASS: cells take 1.833 mW in emulated U2 against 12.400 mW in the workload, 14.8% of 15%
   MODEL PASS, SDC PASS in both modes at every corner; SPARES PASS on the final layout

The scripted ECO on sign-off's parasitics added no cell: setup at SS
read +0.6 ps and hold at FF +2.8 ps before it, both above its targets.

.. list-table::
   :header-rows: 1

   * - Figure
     - R31 (release 1.2)
     - R34 (release 1.3)
   * - Setup, SS, extracted
     - +11.5 ps
     - +0.7 ps (``encap.fifo_rd[1]`` to ``encap.tx_data[59]``)
   * - Hold, FF, extracted
     - +2.1 ps
     - +2.8 ps (``encap.db_rd_row[4]`` to an upstream register file's read address)
   * - Skew at crossings and macros, SS / TT / FF
     - 65.9 / 53.6 / 51.3 ps
     - 63.9 / 53.5 / 50.3 ps
   * - Largest insertion delay at SS, TP / PB / LL
     - 307.6 / 336.8 / 305.4 ps
     - 303.4 / 314.9 / 303.1 ps
   * - Idle power, cells
     - not measured so
     - 14.8% (1.833 against 12.400 mW)
   * - Idle power with the register files
     - 7.8%
     - 7.7% (3.896 against 50.779 mW)
   * - Cells synthesized (logic) / placed
     - 44,209 (41,460) / 49,232
     - 44,232 (41,317) / 48,908
   * - Last global route overflow, detailed route violations
     - 43, 0
     - 65, 0
   * - IR drop
     - 1.24%
     - 1.24%

``9_final.odb`` has sha256 bb1a66ac7807 and ``10_eco.odb`` 1a6d65df684b.

Not checked
-----------

The setup margin at SS is 0.7 ps, on the encapsulator's path into
transport send that was also the worst in R31. No run repeated the call
from a clean checkout of a later commit; the later commits change the
documents, the records and, in ``ffa80b1``, the hub model's code without
its behaviour, which ``.ci/run`` ran.

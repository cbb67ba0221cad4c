R32: release 1.2.1's metal-only ECO on R31's build
===================================================

``make BUILD=<R31's build> -o <R31's 10_eco.odb> eco-metal`` and then
``signoff-metal`` with ``SIGNOFF_CORES=8``, at ``24be32b``, on run R31's
release 1.2 layout, from 09:33 UTC. It is not a call from a clean checkout.

The edit was R30's: 18 spares taken (the two flops 3.0 and 4.6 um from
``clock_unit.idle_next_reg``), 4 cells retired as spares, none added,
removed, moved or resized, 37 nets to route and 4 removed. The marker
between ``_00110_`` and the held ``net12940`` came back beside its keep-out
and both nets were routed again without it, so 38 nets were routed and no
marker was left.

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
   FAIL  goals        7 of 8 items passed
         fail nets_rerouted: 42 (at most 41)
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for u3a_metal: run once with --record, and commit it
   SIGNOFF FAIL u3a_metal (not signed off): 27 passed; failed: goals, record; open: mutants

Setup +11.469 ps at SS and hold +2.061 ps at FF. Every own check passed on
``11_metal``: clocks at SS, TT and FF, SLVT 3.3%, utilization 59.4%, scan
shift with the two new flops in their chain, four-state on the patched RTL,
idle power 3.944 against 50.669 mW (7.8%; release 1.2: 3.939 against
50.665 mW), and the model and SDC checks in both modes at every corner.

Spares left after the ECO: 108 SDFHx1, 217 INVx1, 107 NAND2x1, 106 NOR2x1,
53 each of NAND3x1 and NOR3x1, 54 each of AO21x1 and OA21x2, and 55 of
every other kind, with the four retired cells.

Open: the nets rerouted miss the mapping's 41 by the one held net that
shares a cell with ``_00110_``; the record had no ``u3a_metal`` rows, since
the run was not given ``--record``; the patched copy's mutants read 25 of
30 as in release 1.1.

.. image:: R32_metal_eco.png

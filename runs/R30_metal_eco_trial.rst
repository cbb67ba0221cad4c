R30: release 1.2.1's metal-only ECO, trials on R28's build
===========================================================

``make BUILD=/var/cache/u3a-r28/u3a -o .../10_eco.odb eco-metal`` on run
R28's ``10_eco`` (release 1.2, finished by hand with ``b2e55c3``'s ECO
scripts), twice, from 06:25 and 06:44 UTC, then sign-off of
``signoff/u3a_metal.toml`` without the RTL checks, the goals and the own
checks. The second trial is the script of ``b0e8fa4``.

Mapping
-------

The patched copy's changed cones are those of release 1.1: four register
inputs (``idle_next_reg``, ``pb_en_next_reg`` and the new ``settle[1:0]``)
and 14 cells. ABC, with a Liberty cut down to the 16 spare gate kinds,
mapped them to 16 gates, and the SAT miter proved them equal:

.. code-block:: text

   eco_spare_map: 14 cells in, 16 cells out, proven equal
     SDFHx1_ASAP7_75t_R         2  (new registers, outside the cones)
     INVx1_ASAP7_75t_R          3
     NAND2x1_ASAP7_75t_R        3
     NOR2x1_ASAP7_75t_R         4
     NAND3x1_ASAP7_75t_R        2
     NOR3x1_ASAP7_75t_R         2
     AO21x1_ASAP7_75t_R         1
     OA21x2_ASAP7_75t_R         1

The proof was seen to fail once: with the outputs of two mapped gates
swapped (``idle_eco_net17`` and ``idle_eco_net0``), in a scratch copy of
the mapping that is not kept, yosys printed ``SAT proof finished - model
found: FAIL!`` with a counterexample, and the script stopped without
writing its output. A cluster holds one NAND3x1, one NOR3x1 and one
OA21x2, so the fix needs two clusters. The specification had estimated the mapping by hand (six
inverters, two buffers, one XNOR2); ABC builds the XNOR from NAND2, NOR2
and OA21 and needs no buffer.

.. list-table:: Spares taken (centre of each, um)
   :header-rows: 1

   * - Cell of the fix
     - Spare
     - Place
     - Distance
   * - ``clock_unit.settle[0]_reg``
     - ``spare_00_SDFHx1_1``
     - 101.223, 55.485
     - 3.0 from ``idle_next_reg``; 6.4 from release 1.1's flop
   * - ``clock_unit.settle[1]_reg``
     - ``spare_00_SDFHx1_0``
     - 101.223, 52.785
     - 4.6 from ``idle_next_reg``; 12.0 from release 1.1's flop
   * - ten gates
     - spare_00 (INVx1 0 and 2, NAND2x1 0 and 1, NOR2x1 0 and 1, NAND3x1,
       NOR3x1, AO21x1)
     - 101.2 to 102.7, 51.7 to 55.2
     - within 4.6 of ``idle_next_reg``
   * - six gates
     - spare_17 (INVx1_3, NAND2x1_1, NOR2x1 0 and 1, NAND3x1, NOR3x1,
       OA21x2)
     - 115.0 to 117.4, 53.6 to 56.6
     - 15.6 to 19.4 from ``idle_next_reg``

The gates do not correspond one to one with release 1.1's 14 cells, which
stood within 0.7 um of the cells that they connect (run R26). The four
cells of the old wake and idle request (``_38908_``, ``_38943_``,
``_38944_``, ``_38950_``) lost their loads; they keep their places, with
their inputs on spare_00's ties and their outputs open. The flops take
the CLK_TP leaf and the scan enable of ``idle_next_reg`` and follow it in
its chain (``spare_00_SDFHx1_1 -> spare_00_SDFHx1_0 after
clock_unit.idle_next_reg, before _38961_``). The edit reported 18 spares
taken, 4 cells retired, no cell added, removed, moved or resized, 37 nets
to route again and 4 nets removed.

Routes
------

In the first trial the spacing check rerouted both nets of each corner
spacing marker, as the release's ECO does. Four routes took 40 nets,
three of them held nets of the release (``_04773_``, ``net12940``,
``config_unit.read_write``), and sign-off counted 44 nets rerouted
against the mapping's 41 (37 and the 4 removed).

The router keeps no corner spacing to the held wires, which it sees as
special wires, so a changed net can end beside a held corner. With
``KEEP_HELD`` the check now reroutes only the changed net of such a
marker, around a keep-out of a wire width at the marker, and leaves the
held net's wire as it is. The second trial left three markers after its
first route and none after the reroutes, routed only the mapping's 37
nets, and sign-off counted 41.

Sign-off on the second trial
----------------------------

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 41
   setup_slack_ns 0.011448, hold_slack_ns 0.002061

The first trial's sign-off, with structure, placement, electrical,
parasitics, clocks, drc and gatesim besides, passed all twelve it ran.
The frozen table keeps ports, pins, pin order, outline, placement, the
base layers and the clock tree, with the two spare flops as its listed
new sinks. Setup (+11.448 ps at SS) and hold (+2.061 ps at FF) are those
of R28's ``10_eco`` within 0.002 ps.

.. image:: R30_metal_eco.png

The picture shows M2 (blue), M3 (green), the spares taken (red) and the
retired cells (orange) around ``clock_unit.idle_next_reg``.

Not run
-------

The RTL checks, the patched copy's mutants, the goals, the views and the
own checks were not run on these trials; run R31 runs them from a clean
checkout.

Release 1.2.1
=============

Release 1.2.1 of Bantayan-U3A is release 1.1's idle fix made on release
1.2's routed block from its spare cells alone, by metal and vias. It is
not made yet: run R31, one ``make signoff-all`` from an empty build folder
on a clean checkout of ``4973f99``, built release 1.2 and stopped in the
ECO's route, and ``24be32b`` mends the cause (below).

The frozen design stays as it was: ``rtl/``, ``tb/`` and release 1.2's
flow scripts are unchanged, and ``make signoff`` still builds its
``10_eco``. The RTL and bench changes are release 1.1's patches in
``eco/``, unchanged, which ``make`` applies to a copy in
``build/u3a_metal/src``. At the ports the fix behaves as release 1.1's
(Release 1.1, section What changed from 1.0.1).

What the ECO does
-----------------

* ``flow/eco_cones.py`` takes the patched netlist's changed cones: four
  register inputs and 14 cells. ``flow/eco_spare_map.py`` maps them with
  ABC onto the spare kinds alone and proves the result equal to them with
  a SAT miter: 16 gates and the two new flops.
* ``flow/eco_metal.tcl`` gives each flop and gate the free spare of its
  kind that needs the least wire to its nets, takes its inputs off the
  ties and connects it, puts the two flops on the free-running CLK_TP leaf
  and the scan enable of ``clock_unit.idle_next_reg`` and behind it in its
  chain, and ties the four cells that lose their loads as spares are. No
  cell is added, removed, moved or resized.
* The changed nets are routed with every other wire held. The spacing
  check reroutes only the changed net of a marker against a held wire,
  around a keep-out at the marker. Fill stays as it is.
* ``signoff/u3a_metal.toml`` judges the ECO with the same limits, a
  ``[frozen]`` table against release 1.2's ``10_eco`` that keeps ports,
  pins, pin order, outline, placement, the base layers and the clock tree
  (with the two spare flops as new sinks), and goals of no cell added,
  removed or resized and at most 41 nets rerouted, the count of the nets
  that the mapping changes (run R30).

Sign-off
--------

Run R30 made the ECO twice on run R28's build (release 1.2's layout
before the ``scan_en`` port buffer). With ``KEEP_HELD`` the route took
the mapping's 37 nets alone, and sign-off counted 41 nets rerouted, no
cell added, removed, moved or resized, and passed frozen (with the base
layers), equiv, LVS, routing and slack (setup +11.448 ps at SS, hold
+2.061 ps at FF). The RTL checks, the goals and the own checks were not
run there.

In R31 a marker between ``_00110_``, a net that gains a spare's input,
and the held ``net12940`` came back beside its keep-out, since the two
nets reach neighbouring pins of one OR3, and the route did not converge.
``24be32b`` then routes both nets again, without the keep-outs, which
adds that held net to the nets rerouted. Run R32 made the ECO so on R31's
build: SIGNOFF FAIL with 27 checks passed, the goal of nets rerouted
missed (42 against 41), the record without rows and the mutants open;
frozen with the base layers, equiv, timing and every own check passed.

Open
----

The patched copy's mutants read 25 of 30 against 26, as in release 1.1,
and stay in ``signoff/pending`` with release 1.1's reason. Release 1.2.1
is therefore not signed off.

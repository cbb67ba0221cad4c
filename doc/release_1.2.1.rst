Release 1.2.1
=============

Release 1.2.1 of Bantayan-U3A is release 1.1's idle fix made on release
1.2's routed block from its spare cells alone, by metal and vias. Run R33,
one ``make signoff-all`` from an empty build folder on a clean checkout of
``5a6f86b``, built release 1.2 and then this ECO (figures below).

The frozen design stays as it was: ``rtl/``, ``tb/`` and release 1.2's
flow scripts are unchanged, and ``make signoff`` still builds its
``10_eco``. The RTL and bench changes are release 1.1's patches in
``eco/``, unchanged, which ``make`` applies to a copy in
``build/u3a_metal/src``. At the ports the fix behaves as release 1.1's
(Release 1.1, section What changed from 1.0.1). Of release 1.2's
scripts, only the spare check (``flow/check_spares.tcl``) has changed
since ``4973f99``: it leaves fill out of the cell area (``24be32b``). The
scripts that build the database are ``4973f99``'s, and R33 rebuilt its
``9_final`` and ``10_eco`` byte for byte.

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
* ``flow/eco_metal_route.tcl`` routes the changed nets with every other
  wire held. A net that the edit only gives new pins (9 of the 37, among
  them the clock leaf and the scan enable) keeps its released wire, and
  the route draws a branch from the new pins to it: in the scratch copy
  the wire becomes a terminal of the net. The other 28 nets are routed
  whole. ``flow/eco_metal_check.tcl`` runs the router's checker around
  them and routes only the changed net of a marker against a held wire
  again, around a keep-out at the marker; a branch net gets its released
  wire back first. Fill stays as it is.
* ``signoff/u3a_metal.toml`` judges the ECO with the same limits, a
  ``[frozen]`` table against release 1.2's ``10_eco`` that keeps ports,
  pins, pin order, outline, placement, the base layers and the clock tree
  (with the two spare flops as new sinks), and goals of no cell added,
  removed or resized and at most 41 nets rerouted, the count of the nets
  that the mapping changes (run R30).

Runs
----

Run R30 made the ECO on run R28's build (release 1.2's layout before the
``scan_en`` port buffer): 41 nets rerouted, and frozen, equiv, LVS,
routing and slack passed. R31's ECO did not converge in its route. Run
R32 (``24be32b`` on R31's build) ended SIGNOFF FAIL: ``_00110_``, which
gains a spare's input, was routed whole, and its pins of an OR3 beside
the held ``net12940`` met a corner spacing marker that came back beside
its keep-out, so both nets were routed again and the nets rerouted read
42 against 41. With ``5a6f86b`` the route keeps ``_00110_``'s released
wire, with its access to the OR3, and adds a branch; R33 is the call from
a clean checkout with it.

Sign-off of R33 (``signoff run signoff/u3a_metal.toml --record``):

.. code-block:: text

   SIGNOFF OPEN u3a_metal (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

* goals met: cells added, removed and resized 0, nets rerouted 41 (at
  most 41);
* frozen: ports, pins, pin order, outline, placement, base layers and
  clock tree with 0 changes, the two spare flops under ``except``;
* equiv, LVS, routing, DRC and gatesim passed; setup +10.823 ps at SS
  (``tp_rx.rd_ptr[1]`` to ``quiet_ll``; release 1.2 +11.468 ps) and hold
  +2.063 ps at FF (unchanged);
* every own check passed on ``11_metal``: clocks at SS, TT and FF, SLVT
  3.3%, utilization 59.4%, scan shift with the two new flops in their
  chain, four-state on the patched RTL, idle power 3.945 against 50.670 mW
  (7.8%; release 1.2: 3.939 against 50.665 mW), and the model and SDC
  checks in both modes at every corner; the views were written from
  ``11_metal``;
* the record was written by R33, whose ``u3a_metal`` rows are in
  ``runs/signoff.csv``; with them, sign-off without ``--record`` on R33's
  build ended SIGNOFF OPEN with 29 checks passed (record 30 of 30) and
  only the mutants open.

Release 1.2's part of the same call rebuilt ``9_final`` and ``10_eco``
equal, byte for byte, to R31's, and ended SIGNOFF PASS u3a with 30 checks
against R31's record.

Open
----

The patched copy's mutants read 25 of 30 against 26, as in release 1.1,
and stay in ``signoff/pending`` with release 1.1's reason. Release 1.2.1
is therefore not signed off.

R15: ECO route of the changed nets alone, on R12's layout
=========================================================

R11's ECO added one hold buffer, and its routing session then passed the
detailed router over the whole block for about an hour a try and stopped
twice on DRT-1231. This run traces those stops on R12's layout and routes
an ECO's hold buffer with the routing step of ``59247ad``, which routes only
the nets that the edits left without wire. It is not a pass from an empty
build folder. It starts from R12's ``10_5_eco_hold.odb`` (the ECO's
layout after its five editing sessions, before routing) and sign-off's
parasitics of R12's ``9_final``, copied into this run's build folder.

The hold buffer
---------------

R12 needed no buffer, so one was forced. The functional FF hold
session's own commands (``load_routed`` at FF, ``remove_fillers``,
``repair_timing -hold``, ``legalize_changes`` and ``unroute_changes``)
were run with the hold margin raised from 2 to 5 ps, so that they reached
the worst functional FF hold endpoint and no other:

.. code-block:: text

   encap.prev_chunk[26]_reg/SI 4.151165         (before)
   new hold18947 HB4xp67_ASAP7_75t_R 15822 35370 _19358_ - - net18940
   max displacement            0.0 u
   nets to route: 2
   CLK_PB    hold  WNS      5.1 ps  TNS        0.0 ps   (after, no parasitics on the two new nets)

Where DRT-1231 came from
------------------------

The two pins on which R11 stopped were scan enable pins of flops that the
ECO did not touch, on scan enable nets that it did not touch. Their places
in R12's ``9_final``, which was built from the same inputs as R10's and
R11's:

.. list-table::
   :header-rows: 1

   * - Pin (R11's stop)
     - Net
     - Place (um)
     - Nearest cell that R11's ECO changed
   * - ``config_unit.read_dw0[17]_reg/SE``
     - ``net13259``
     - 163.5, 32.7
     - the hold buffer at the port buffer of ``scan_in[3]`` (83.0, 2.4), about 86 um away
   * - ``encap.seg_length[2]_reg/SE``
     - ``net13436``
     - 68.7, 39.2
     - ``tp_tx.lane1_data[17]_reg`` (63.9, 41.0), taken to LVT in place, whose scan enable is ``net13431``

The ECO's cells were not the cause:

* Legalization moved nothing. Every cell that is neither new nor resized is
  LOCKED around ``detailed_placement``, and the placer reported a maximum
  displacement of 0.0 um, here as in R12's sessions.
* Fill is the same as in the block's own route. The ECO's sessions remove
  the fillers and ``finish.tcl`` places them again after routing, and
  ``8_route`` was routed before any filler was placed. ASAP7's fillers
  carry nothing but the rails. Taps are never removed.
* Every pin had access points on the edited layout. The router's pin
  access, run alone on this run's layout with the hold buffer (all 56,232
  cells), found 357 unique cells and no pin without an access point, and
  took 17 min 20 s at 2 threads.

.. code-block:: text

   #scanned instances     = 56232
   #unique  instances     = 357
   #stdCellPinNoAp        = 0
   #stdCellPinCnt         = 176248

The stops therefore come from routing the whole block again. The routing
session of R11 routed all 52,045 nets globally anew and then let the
detailed router rip up and reroute every net of the routed block: its
first pass left 712 violations on a block that had none, and the stops
came in the third pass, at pins that had access points at the start. The
router's source was not read, so which of its steps takes the pin's last
access point is not known. No net that the edits did not change should be
routed again, which removes the cause.

The routing session of ``f4dbbce`` (before this change) was run on this
run's layout at 2 threads and stopped at 20% of its first pass. It read
the global route's 500,452 guides for all 52,045 nets, spent 19 min 27 s
on pin access, and then passed over the whole block:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:11:27, memory = 7295.64 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:22:50, memory = 12630.57 (MB).

At that rate a pass takes nearly two hours at 2 threads, as R11's 27
minutes a pass at 12 threads. The stop itself, two passes later, was not
reproduced.

Change (``59247ad``)
--------------------

``flow/eco_route.tcl`` now routes the changed nets in a scratch copy of
the layout and writes their wires into a fresh copy of the edited layout:

* The routing window is the box of the changed nets' cells and ports,
  widened by 10 um. Cells outside it are taken out of the scratch copy, and
  M2 to M7 are blocked outside it.
* Every other net is made special, with its shapes inside the window
  (segments, vias and patches) as special wires, and loses its wire and
  guides. The global and detailed routers then route only the changed
  nets, against the held shapes.
* The access points that the checkpoint keeps from the block's own route
  are cleared first. Without that, the router crashed while writing them
  back (``dbITerm::setAccessPoint``) once cells had been taken out.
* Each routed wire is copied, path by path, onto the same net of a second
  database read from the same checkpoint, and compared with the original
  shape by shape. That database is written out, so every other net keeps
  its wire as it was.

The case where no net lost its wire is unchanged. The make-level retry
on DRT-1231 in ``flow/post_place.mk`` is dropped.

Run
---

.. code-block:: text

   CORNERS=ff SPEF_DIR=build/u3a/parasitics INPUT=10_5_eco_hold.odb OUTPUT=10_5_eco_hold_buffer.odb
     openroad ... (the FF hold session's commands, hold margin 5 ps)
   INPUT=10_5_eco_hold_buffer.odb OUTPUT=10_6_eco_route.odb ROUTE_THREADS=2
     openroad -no_init -no_splash -exit -log build/u3a/10_6_eco_route.log flow/eco_route.tcl
   INPUT=10_6_eco_route.odb OUTPUT=10_eco openroad ... flow/finish.tcl   (2 threads)
   signoff run signoff/u3a.toml -j 2 --only drc,routing,lvs -D build=build/u3a -D final=10_eco --out build/signoff/r13_eco

The routing session (``10_6_eco_route.rpt`` and its log):

.. code-block:: text

   nets without wire after the edits: 2
   routing window: 3.716 24.83 32.41 46.45 um
   scratch layout: 53961 cells outside the window taken out, 51949 routed nets held as special wires
   Number of components:     2271
   Number of snets:          52045
   Number of nets:           2
   [INFO DRT-0199]   Number of violations = 3.      (first pass)
   [INFO DRT-0199]   Number of violations = 0.      (second pass)
   router violations: 0
   route of 2 nets: 99 s
   nets without wire after routing: 0

The session took 1 min 44 s of wall time at 2 threads and 2.3 GB, on a
machine shared with other runs. In the DEF written by ``finish.tcl``,
every net but the two changed ones has the same wiring, line for line, as
in R12's ``10_eco.def`` (52,043 nets compared).

Timing of the result in functional mode, from the parasitics that
``finish.tcl`` extracted from ``10_eco``, loaded one corner a session as
the ECO loads sign-off's (``build/u3a/exp_hold_check.rpt`` and
``exp_setup_check.rpt``). Every endpoint that the buffer does not drive
reads the same slack as in R12:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - R12's ``10_eco``
     - This run's ``10_eco``
   * - Hold at FF, ``encap.prev_chunk[26]_reg/SI``
     - +4.15
     - +48.86
   * - Hold at FF, worst (CLK_LL / CLK_PB / CLK_TP)
     - +5.6 / +4.2 / +6.1
     - +5.6 / +5.1 / +6.1 (``encap.prev_chunk[59]_reg/SI``)
   * - Setup at SS, worst (CLK_LL / CLK_PB / CLK_TP)
     - +15.8 / +41.0 / +65.3
     - +15.8 / +41.0 / +65.3
   * - Setup at SS, ``encap.prev_chunk[26]_reg/SI``
     - not read
     - +1476.6

Sign-off's checks of the result (``build/signoff/r13_eco``, 2 cores):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 221 s
   PASS  routing      6 of 6 items passed, 1041 s
   PASS  drc          3 of 3 items passed, 2188 s
           note: the deck ran on 44 of the die's 216 windows; --seed draws others
           note: 17832 markers lie in 16 rules that stock blocks break too, and are not judged
   figures: wire_length_um=394773.9, vias=517412, router_violations=0, drc_violations=0
   SIGNOFF PARTIAL u3a (not signed off): 3 passed

None of the 44 windows of that draw held the two changed nets. The draw
of ``--seed 3`` holds one window (9.2 to 20.3 um by 27.5 to 38.0 um) over
the buffer, ``net18940`` and the western part of ``_19358_``, and the drc
check was run again with it:

.. code-block:: text

   signoff run signoff/u3a.toml -j 4 --only drc -D build=build/u3a -D final=10_eco --seed 3 --out build/signoff/r13_drc_seed3
   PASS  drc          3 of 3 items passed, 809 s
           note: 17755 markers lie in 16 rules that stock blocks break too, and are not judged

.. list-table:: Routing an ECO's hold buffer
   :header-rows: 1

   * - Figure
     - Whole block (R11, and ``f4dbbce`` on this layout)
     - Changed nets alone (``59247ad``)
   * - Nets routed
     - 52,045 (global), every net ripped up by the detailed router
     - 2
   * - Cells in pin access
     - 56,232 (19 min 27 s at 2 threads)
     - 2,271 (under a second)
   * - Time
     - R11: 27 min a pass at 12 threads, stopped on DRT-1231 in the third
       pass; here 22 min 50 s for 20% of the first pass at 2 threads
     - 1 min 44 s for the session at 2 threads
   * - Router violations
     - R11: 712 and 692 after the first two passes
     - 0
   * - Other nets' wiring
     - routed again
     - unchanged (52,043 nets compared in the DEF)
   * - Sign-off drc, routing, lvs
     - not reached in R11
     - pass

Not run or not checked
----------------------

* Sign-off's slack check was not run on the result. Its timing was read
  only from the parasitics that ``finish.tcl`` extracts, one corner a
  session in functional mode (above).
* The eastern part of ``_19358_`` (20.3 to 22.2 um in x) lay in no drc
  window of either draw. The draw of ``--seed 2`` covers it and was not run.
* Only one edit was routed, in the block's west, with no port and no clock
  net among the changed nets.
* No ``make signoff`` has run with ``59247ad``. The ECO's editing sessions
  were not run again, since their inputs are R12's.
* The window is one box around every changed net. Edits spread over the
  block keep most cells in the scratch copy, and the pin access for them
  then costs up to about 20 minutes at 2 threads. Nothing is routed outside
  the window, so a changed net that needs a longer detour than the 10 um
  margin fails to route and stops the session.
* The copy reads a wire's patches from the database's own wire entries
  (opcode 14), because the decoder returns them only through reference
  arguments. The shape-by-shape comparison stops the session if the copy
  differs from the routed wire.

Runs
====

Each run that decided something has a record in this folder. Slacks are
in ps at the slow corner unless a record says otherwise; "ideal" means
before the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Decided
   * - `R01 <R01_first_placement.rst>`_
     - ``d8b5685``
     - placement
     - -660.8
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
     - register ``quiet`` and the CLK_LL units' resets on CLK_LL
   * - `R02 <R02_mutants_first.rst>`_
     - ``35be8d9``
     - mutation check
     - 
     - 
     - 
     - 
     - 
     - 
     - slot descriptors as separate registers; 22 of 30 mutants caught
   * - `R03 <R03_placement.rst>`_
     - ``aaf43fd``
     - placement
     - +29.0 (CLK_LL)
     - 0
     - -4.1 (ideal)
     - 0
     - not run
     - 10,631
     - ``BUFFER_LANES`` = 16; placed timing met at every clock
   * - `R04 <R04_mutants_sharper.rst>`_
     - ``46cfca9``
     - mutation check
     - 
     - 
     - 
     - 
     - 
     - 
     - sharper bench checks: 25 of 30 and 19 of 20 caught; bar missed by one
   * - `R05 <R05_scan_cts_grt.rst>`_
     - ``aaf43fd``
     - global route
     - +1.6 (CLK_PB)
     - 0
     - +5.0 (FF)
     - 0
     - not run
     - not recorded
     - common tree latency near 290 ps, 78 ps shared spread; ready to route
   * - `R06 <R06_gatesim_synth.rst>`_
     - ``54e7c15``
     - gate simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - every bench run passes on the synthesized netlist
   * - `R07 <R07_detailed_route.rst>`_
     - ``aaf43fd``
     - detailed route
     - not timed
     - 
     - 
     - 0
     - 0 (router)
     - 
     - the full block routes clean; finish and sign-off come next
   * - `R08 <R08_first_full_pass.rst>`_
     - ``0461b0e``, ``8aff603``
     - GDS, ECO, whole sign-off
     - +8.9 (SS, extracted)
     - 0
     - +6.9 (FF, functional), +4.0 (FF, shift), after the ECO
     - 0
     - 0 (router), 0 judged by the deck; 64 nets open after the ECO
     - 8,080 (cells)
     - first pass from an empty build; ECO for ports, slew and scan hold
   * - `R09 <R09_second_pass.rst>`_
     - ``8661a19``, ``005490d``
     - GDS, ECO, whole sign-off
     - +16.5 (SS, extracted)
     - 0
     - +5.9 (FF, both modes)
     - 0
     - 0 (router), 0 judged by the deck
     - 8,107 (cells)
     - IR, opens, ports, slew and scan hold mended; one clock pin over at TT
   * - `R10 <R10_third_pass.rst>`_
     - ``72579dc``
     - GDS, ECO, whole sign-off, from an empty build folder
     - +15.8 (SS, extracted)
     - 0
     - +4.2 (FF, functional), -1.0 (FF, shift, one endpoint)
     - 0
     - 0 (router), 0 judged by the deck
     - 8,088 (cells)
     - ``rtl`` and clock slew met; array mapping in synthesis, clock-slew ECO
   * - `R11 <R11_fourth_pass.rst>`_
     - ``2543953``, ECO at ``530709c``
     - ECO route (stopped twice on DRT-1231, third attempt stopped unfinished); no whole sign-off run
     - +15.8 (SS, extracted, ``9_final``)
     - 0
     - -1.0 (FF, shift, ``9_final``; one hold buffer added, not routed)
     - 0
     - 0 (router, ``9_final``)
     - as R10 (``9_final`` equal to R10's)
     - ECO timed one corner a session in sign-off's order: shift-mode hold cause traced; an ECO route costs an hour and can stop; incremental global route taken out
   * - `R12 <R12_fifth_pass.rst>`_
     - ``4bd4a81``
     - GDS, ECO, whole sign-off, from an empty build folder in one ``make signoff``
     - +15.8 (SS, extracted)
     - 0
     - +4.2 (FF, functional), +3.6 (FF, shift)
     - 0
     - 0 (router), 0 judged by the deck
     - 8,088 (cells)
     - hold met by a clock gate taken to SLVT, no ECO route; SIGNOFF OPEN, mutants alone open
   * - `R13 <R13_tree_stage.rst>`_
     - ``0452d0f``
     - clock trees and repair, from R12's placement
     - +7.0 (CLK_LL, placement parasitics)
     - 0
     - +19.2 (FF, functional), +18.9 (FF, shift), placement parasitics
     - not run
     - not run
     - 7,729.6 (cells)
     - macro pins 34 ps ahead of the common latency; chains ordered along the tree, tree-stage hold buffers at FF 4,744 -> 1,289
   * - `R14 <R14_hold_at_grt.rst>`_
     - ``b94508b``, ``2434e25``
     - global route, from R12's scan stage
     - +5.7 (CLK_LL, global route)
     - 0
     - +12.0 (FF, both modes, global route)
     - 28, 95
     - not run
     - 7,832, 7,834 (cells)
     - FF hold repaired on global-route parasitics at 12 ps with fitted layer RC: 2,217 and 2,229 hold buffers against 4,765
   * - `R15 <R15_eco_route.rst>`_
     - ``59247ad``, on R12's layout
     - ECO route of one hold buffer; sign-off's drc, routing and lvs
     - +15.8 (SS, flow's extraction)
     - 0
     - +5.1 (FF, functional, flow's extraction); buffered endpoint from +4.2 to +48.9
     - not recorded
     - 0 (router), 0 judged by the deck
     - as R12 and one ``HB4xp67``
     - DRT-1231 came from rerouting the whole block; the ECO now routes its changed nets alone, 2 nets in 1 min 44 s
   * - `R16 <R16_release_pass.rst>`_
     - ``bdb7a45``
     - GDS, ECO, whole sign-off, from an empty build folder in one ``make signoff``
     - +4.1 (SS, extracted)
     - 0
     - +3.2 (FF, both modes)
     - 43
     - 3 (sign-off's router check, after the ECO route), 0 judged by the deck
     - 7,716 (cells)
     - 961 hold buffers against 4,912; SIGNOFF FAIL on one select net's slew and three corner spacing markers left by the ECO
   * - `R17 <R17_eco_mended.rst>`_
     - ``671dff6``, on R16's build
     - ECO again and whole sign-off, stopped after the routing check
     - +4.0 (SS, extracted, ``setup.rpt``)
     - 0
     - +3.2 (FF, functional, ``hold.rpt``)
     - as R16
     - 0 (sign-off's router check and the deck)
     - as R16 and a split buffer
     - corner spacing mended by routing the nets at each marker again (three routes); 4 slew pins left on one scan link net
   * - `R18 <R18_release.rst>`_
     - ``caef698``, on R16's build
     - ECO again and whole sign-off
     - +4.0 (SS, extracted)
     - 0
     - +3.2 (FF, both modes)
     - as R16
     - 0 (sign-off's router check and the deck)
     - 7,716 (cells)
     - SIGNOFF PASS, 29 checks; every own check passes; the layout of release 1.0, made again from an empty folder by R19
   * - `R19 <R19_one_call.rst>`_
     - ``3504851``
     - GDS, ECO, whole sign-off, from an empty build folder in one ``make signoff``
     - +4.0 (SS, extracted)
     - 0
     - +3.2 (FF, both modes)
     - 43
     - 0 (sign-off's router check and the deck)
     - 7,716 (cells)
     - SIGNOFF PASS, 29 checks, every own check passes; databases equal to R16's and R18's; the release layout
   * - `R20 <R20_release_bars.rst>`_
     - ``3504851``, on R19's build
     - whole sign-off with ``--release``, views and own checks
     - +4.0 (SS, extracted)
     - 0
     - +3.2 (FF, both modes)
     - as R19
     - 0 (sign-off's router check and the deck)
     - 7,716 (cells)
     - SIGNOFF PASS, 30 checks with the record; release 1.0
   * - `R21 <R21_views_1_0_1.rst>`_
     - ``7c9ed6c``; views and checks of ``b507a8a`` on its build
     - GDS, ECO, whole sign-off from an empty build folder; standalone constraints, shift-mode model, RC fit
     - +4.0 (SS, extracted)
     - 0
     - +3.2 (FF, both modes)
     - 43
     - 0 (sign-off's router check and the deck)
     - 7,716 (cells)
     - SIGNOFF PASS, 30 checks; every own check passes; check-sdc and the model check pass in both modes at SS, TT and FF; three new faults caught by hand
   * - `R22 <R22_release_1_0_1.rst>`_
     - ``b450d39``
     - GDS, ECO, views, whole sign-off with ``--release``, from an empty build folder in one ``make signoff``
     - +4.0 (SS, extracted)
     - 0
     - +3.2 (FF, both modes)
     - 43
     - 0 (sign-off's router check and the deck)
     - 7,716 (cells)
     - SIGNOFF PASS, 30 checks with the release bars, faults 10 of 10; every own check passes; release 1.0.1
   * - `R23 <R23_idle_eco_first.rst>`_
     - the ECO of release 1.1 before its shorts check (not committed), on R22's build
     - functional ECO on ``10_eco``, views, whole sign-off of ``signoff/u3a_idle.toml``
     - +3.8 (SS, extracted)
     - 0
     - +3.2 (FF, both modes)
     - 43 (release's global route)
     - 8 shorts on M2 over the new flops
     - 7,717 (cells)
     - SIGNOFF FAIL (routing, LVS, mutants 25 of 30, record); the ECO's route must also take the wires that cross the new cells
   * - `R24 <R24_idle_eco.rst>`_
     - ``c6d15bd`` with the nets goal of 52, on R22's build
     - functional ECO on ``10_eco`` with seven routes, views, whole sign-off with ``--record``
     - +3.5 (SS, extracted)
     - 0
     - +3.2 (FF, both modes)
     - 43 (release's global route)
     - 0 (sign-off's router check and the deck)
     - 7,717 (cells)
     - SIGNOFF FAIL (mutants 25 of 30, nets rerouted 56 against 52), both then listed as pending; every own check passes; the layout of release 1.1
   * - `R25 <R25_clean_rebuild.rst>`_
     - ``545dd04``, clean checkout
     - ``make signoff-all`` to ``10_eco``, stopped in the release's sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - release 1.0.1's ``10_eco.odb`` is rebuilt byte for byte from a clean checkout
   * - `R26 <R26_idle_eco_clear_sites.rst>`_
     - ``33e9ca4``, on R22's build
     - functional ECO on ``10_eco`` with the new cells on clear sites, two routes, views, whole sign-off with ``--record``
     - +4.0 (SS, extracted)
     - 0
     - +3.2 (FF, both modes)
     - 43 (release's global route)
     - 0 (sign-off's router check and the deck)
     - 7,717 (cells)
     - SIGNOFF FAIL only on the stale pending row of nets rerouted (36 against 52, row removed in ``1f549da``); mutants 25 of 30 open; every own check passes
   * - `R27 <R27_release_1_1_one_call.rst>`_
     - ``1f549da``, clean checkout
     - one ``make signoff-all``: release 1.0.1 to ``10_eco`` and its sign-off, the idle ECO, views, whole sign-off of ``signoff/u3a_idle.toml`` with ``--record``
     - +4.0 (SS, extracted)
     - 0
     - +3.2 (FF, both modes)
     - 43 (release's global route)
     - 0 (sign-off's router check and the deck)
     - 7,717 (cells)
     - release 1.0.1 SIGNOFF PASS again; release 1.1 SIGNOFF OPEN with the mutants (25 of 30) the one open item; goals met (36 nets against 52); every own check passes; the layout of release 1.1
   * - `R28 <R28_spares_first.rst>`_
     - ``f61e4a0``, clean checkout; ECO finished by hand with ``b2e55c3``'s scripts
     - release 1.2 to ``10_eco``; sign-off without the RTL checks, faults and record
     - +11.4 (SS, extracted)
     - 0
     - +2.1 (FF, both modes)
     - 43
     - 0 (sign-off's router check and the deck)
     - 7,882 (cells, 168 of them spares)
     - the spare stage places 55 clusters (2.4% of the cell area); the ECO stopped twice, on dangling path ends in the hold swaps (``276cbf4``) and on the spares' marks in the route's scratch copy (``b2e55c3``); structure, equiv, constrained and electrical pass with the tied spares; hold buffers by class
   * - `R29 <R29_spares_release_try.rst>`_
     - ``b2e55c3``, clean checkout
     - one ``make signoff`` with ``--record``: release 1.2 to ``10_eco``, views, whole sign-off and own checks
     - +11.4 (SS, extracted)
     - 0
     - +2.1 (FF, both modes)
     - 43
     - 0 (sign-off's router check and the deck)
     - 7,882 (cells)
     - SIGNOFF FAIL on the faults (8 of 11): the shift model's ``scan_en`` setup 5.2 ps below the flat block (a port buffer in ``4973f99``) and the SLVT fault refused by the marked spares (mended in ``4973f99``); layout equal to R28's
   * - `R30 <R30_metal_eco_trial.rst>`_
     - a script without the held nets (not committed), then ``b0e8fa4``'s, on R28's build
     - release 1.2.1's metal-only ECO, twice; sign-off of ``signoff/u3a_metal.toml`` without the RTL checks and goals
     - +11.4 (SS, extracted)
     - 0
     - +2.1 (FF, both modes)
     - 43 (release's global route)
     - 0 (sign-off's router check and the deck)
     - 7,882 (cells)
     - 18 spares rewired, no cell added, removed, moved or resized; nets rerouted 44, then 41 once the spacing check keeps the held nets' wires (``b0e8fa4``); frozen with base layers, equiv, slack and routing pass
   * - `R31 <R31_release_1_2_one_call.rst>`_
     - ``4973f99``, clean checkout
     - one ``make signoff-all`` with ``--record``: release 1.2 to ``10_eco``, views, whole sign-off and own checks, then release 1.2.1's ECO (stopped in its route); ``--release`` on the build
     - +11.5 (SS, extracted)
     - 0
     - +2.1 (FF, both modes)
     - 43
     - 0 (sign-off's router check and the deck)
     - 7,882 (cells, 168 of them spares)
     - release 1.2: SIGNOFF PASS (29 checks, faults 11 of 11) with every own check passing, and SIGNOFF PASS with ``--release`` (30 checks, record 22 of 22); release 1.2.1's route did not converge at a marker that came back beside its keep-out (``24be32b``)
   * - `R32 <R32_metal_eco_on_r31.rst>`_
     - ``24be32b``, on R31's build
     - release 1.2.1's metal-only ECO, views, own checks, whole sign-off of ``signoff/u3a_metal.toml``
     - +11.5 (SS, extracted)
     - 0
     - +2.1 (FF, both modes)
     - 43 (release's global route)
     - 0 (sign-off's router check and the deck)
     - 7,882 (cells)
     - SIGNOFF FAIL u3a_metal: nets rerouted 42 against 41, record without rows; mutants 25 of 30 open; frozen with base layers, equiv, timing and every own check pass
   * - `R33 <R33_release_1_2_1_one_call.rst>`_
     - ``5a6f86b``, clean checkout
     - one ``make signoff-all`` with ``SIGNOFF_METAL_FLAGS=--record``: release 1.2, then release 1.2.1's metal-only ECO with branches to kept wires, views, own checks and whole sign-off of both
     - +10.8 (SS, extracted; release 1.2 +11.5)
     - 0
     - +2.1 (FF, both modes)
     - 43 (release's global route)
     - 0 (sign-off's router check and the deck)
     - 7,882 (cells)
     - release 1.2 rebuilt byte for byte, SIGNOFF PASS u3a (30 checks); SIGNOFF OPEN u3a_metal (28 passed, open: mutants 25 of 30), goals met (0 cells added, removed, resized, 41 nets rerouted), frozen with base layers, every own check passing; ``u3a_metal`` rows recorded
   * - `R34 <R34_release_1_3.rst>`_
     - ``c68d4b4``, clean checkout (sign-off at ``3dc85a6``)
     - one ``make signoff`` with ``SIGNOFF_FLAGS=--record``: the RTL of release 1.3 to GDS, sign-off's extraction, ECO, views, own checks and whole sign-off
     - +0.7 (SS, extracted)
     - 0
     - +2.8 (FF, both modes)
     - 65 (last global route)
     - 0 (sign-off's router check and the deck)
     - 7,869 (cells)
     - SIGNOFF OPEN u3a (28 passed, open: mutants 25 of 30); every own check passing, idle power on the cells 14.8%; trials on ``4691d83`` (cells 15.3% in idle) and ``5db229f`` (stopped at the detailed route) decided the clock gate on the port word registers

R23: first sign-off of the idle ECO
===================================

The first whole run of release 1.1's functional ECO: ``make eco-idle`` on
run R22's build (release 1.0.1, ``b450d39``), then ``make signoff-idle``
with 14 cores, from 21:04 to 21:30 UTC. The patches in ``eco/`` add the
settle counter to the clock unit and the configuration unit's busy flag to
``wake``, and the run of the idle test gains the configuration read
sweeps.

The ECO
-------

``flow/eco_cones.py`` read the release's and the patched synthesis
netlists and the routed netlist, and built 14 gates and two flops: the
cones of ``clock_unit.idle_next_reg``, ``clock_unit.pb_en_next_reg`` and
the two new ``clock_unit.settle`` flops, cut at named nets that the layout
still holds (``clock_unit.ll_en``, ``clock_unit.idle_req``,
``clock_unit.phase_next[0]``, ``rx_busy``, ``credit_restart`` and
``config_unit.ls_report_valid``) and at register outputs. The old OR of
``wake`` and three gates of the old idle request were removed. The two
flops joined chain 1 after ``clock_unit.idle_next_reg`` on the same clock
leaf (399 to 401 flops, still inverting).

.. code-block:: text

   16 cells added, 4 removed, 0 released cells moved, 36 nets to route again

A first attempt placed the gates that connect only to other new gates at
the die's origin, and its route window spanned 135 by 70 um; four rounds
of route and spacing check did not converge. Placing such gates among
their placed neighbours kept the cells within 30 by 10 um, and the route
ended clean after three rounds.

Result
------

``SIGNOFF FAIL u3a_idle: 26 passed; failed: mutants, routing, lvs,
record``. Setup, hold, equivalence with the patched netlist, the frozen
table (no released cell moved, every listed exception used) and the goals
(16 cells added, 4 removed, 37 nets rerouted, against 16, 4 and 40)
passed.

* ``routing`` and ``lvs``: eight shorts on M2 around the new flops, for
  example ``_00009_ and idle_eco_clock_unit_settle_0__reg at 98.474
  46.323 um``. The new cells were placed under wires routed before them,
  and the ECO's route holds such wires as they are. Its spacing check
  looks only for spacing markers, so it passed. The fix is a check of the
  router's markers over the new cells after each route
  (``flow/eco_shorts.tcl``), which takes the wires off every net of a
  short so that the next route goes around the new cells.
* ``mutants``: 25 of 30 against the bar of 26. Mutant 2 (transport
  receive's lane register reloaded in every CLK_TP cycle) was caught in
  release 1.0.1 only because it started idle a cycle early on a stale
  request and cut a reply. The ECO removes that effect, so the mutant now
  changes no output. The other four survivors are release 1.0.1's.
* ``record``: the configuration had no row in ``runs/signoff.csv``.

Figures
-------

.. list-table:: R23 against release 1.0.1 (R22)
   :header-rows: 1

   * - Figure
     - R22
     - R23
   * - Setup at SS, extracted
     - +4.035 ps
     - +3.831 ps
   * - Hold at FF, both modes
     - +3.17 ps
     - +3.16 ps
   * - Cells placed
     - 47,856
     - 47,868
   * - Idle power against the workload (``make idle-power``)
     - 3.944 against 50.664 mW
     - 3.948 against 50.669 mW

Every own check ran beside it and passed: clocks at SS, TT and FF, SLVT,
utilization, scan shift (16 chains, 723 cycles), four-state on the patched
RTL, idle power, and the model and SDC checks in both modes at SS, TT and
FF.

Release 1.1
===========

Release 1.1 of Bantayan-U3A is release 1.0.1's routed block with one
functional ECO, so that idle never closes the clock gates on stale inputs.
It is the layout ``11_idle`` of run R27: one ``make signoff-all`` from an
empty build folder on a clean checkout of ``1f549da``, which built release
1.0.1's ``10_eco`` again, equal byte for byte to run R22's, and then the
ECO. Run R26 made the same ECO on R22's build. It is not signed off: its
configuration ends SIGNOFF OPEN with one item pending, listed below.
The frozen design stays as it was: ``rtl/``, ``tb/`` and the flow scripts
of release 1.0.1 are unchanged, and ``make signoff`` still builds its
``10_eco``. The change is two patches in ``eco/``, which ``make`` applies to
a copy in ``build/u3a_idle/src``, and a script on the released database.
``make signoff-all`` builds release 1.0.1 and then the ECO from a clean
checkout in one call.

What changed from 1.0.1
-----------------------

* ``eco/idle.rtl.patch``. The clock unit takes the link-state engine's idle
  request only once two CLK_LL edges have passed after ``wake`` falls (a
  2-bit counter on the free-running CLK_TP branch), because the request is
  decoded from ``quiet`` two CLK_LL edges after it is sampled. The
  configuration unit drives a busy flag while it holds a request, a reply
  or a link-state report, and the flag joins ``wake``, because no term of
  ``quiet`` covers a request between the control queue and the reply
  queue. The rule and its margin are in the specification, section Idle,
  and the bound on a configuration reply in idle in the interface
  document, section Requests.
* ``eco/idle.tb.patch``. The ``idle`` run gains two sweeps of paired
  configuration reads, 48 steps each, on a running adapter and in idle,
  which check every reply whole and no later than the interface allows.
* ``flow/eco_cones.py``, ``flow/eco_idle.tcl`` and ``flow/eco_shorts.tcl``
  build the changed cones into ``10_eco.odb``, place each new cell on the
  nearest site that is clear of the held wires and keeps an exit for each
  of its pins, without moving a released cell, join the two new flops to
  the scan chain of the register beside them, route the changed nets
  (rerouting any net that a check finds shorted to a new cell), fill and
  write the layout ``11_idle`` with its netlist, parasitics and GDS.
* ``signoff/u3a_idle.toml`` judges the ECO with the same limits, a
  ``[frozen]`` table against ``10_eco`` and goals on the cells and nets
  that the ECO changes.

At the ports nothing changes but timing in idle: a configuration reply
leaves an idle adapter as soon as it leaves a running one, where release
1.0.1 delayed it by 8 to 14 CLK_TP cycles.

Sign-off
--------

``signoff/u3a_idle.toml`` on R27's layout passes every check but one.
Routing and LVS are clean, setup (+4.0 ps at SS) and hold (+3.2 ps at FF)
pass in both modes at every corner, the layout is equivalent to the
patched netlist, and the frozen table passes with 16 cells added, 4
removed and none moved. The ECO rerouted 36 nets against its goal of 52,
in two routes of 31 and 2 nets. Every own check passes, and idle takes
7.8% of the workload's power (3.948 against 50.669 mW, against 3.944
against 50.664 mW in release 1.0.1).

One item stands in ``signoff/pending``: the mutants of the patched copy
read 25 of 30 against 26. The patch leaves mutant 2 with no effect at the
ports, since that effect was the stale idle request, and the other four
survivors are release 1.0.1's, one of them proved redundant outside
sign-off. Run R24, with the ECO's first placement, rerouted 56 nets
against the goal of 52, because wires that crossed the new flops shorted
to them.

R01: first placement of the integrated RTL
==========================================

Run at commit ``d8b5685`` (the first integrated RTL) with
``BUFFER_LANES=16``, through ``make place`` at 6 threads: synthesis,
floorplan, power grid and timing-driven placement with ``repair_design``,
timed at the slow corner with ideal clocks.

Every failing path crossed from CLK_TP or CLK_PB into CLK_LL. The worst
ran 26 levels from a transport receive pointer into the link-state
engine's timer:

.. code-block:: text

      slack depth launch   capture  start                           end
     -660.8    26 CLK_TP   CLK_LL   tp_rx.rd_ptr[1]_reg/QN          link_state.timer[13]_reg/D
     -165.8    19 CLK_TP   CLK_LL   ll_reset_reg/QN                 dn_header_buffer.empty_reg/D
     -145.4    17 CLK_TP   CLK_LL   pb_reset_reg/QN                 config_unit.counter[7][27]_reg/D
     -124.1    13 CLK_TP   CLK_LL   ll_reset_reg/QN                 hub_tx.stage_fill[71]_reg/D

Diagnosis: ``quiet``, which the top gathers from every buffer pointer and
busy flag of all three domains, fed the link-state engine's next-state
logic directly, and the CLK_LL units decoded ``ll_reset``, ``pb_reset``
and ``buffer_flush`` through their buffer controls. A crossing has one
CLK_TP period for setup, so neither fits. Paths inside each domain had
margin: +138 ps in CLK_TP, +158 ps in CLK_PB and +895 ps in CLK_LL.

Fix (commit ``fe3eefb``): ``quiet`` and the CLK_LL units' resets pass
through a CLK_LL register first. The CLK_LL units leave reset one CLK_LL
cycle later, and all sixteen bench items still pass. R03 shows the
result.

Not checked in this run: hold (ideal clocks), the fast corner, and the
shift mode.

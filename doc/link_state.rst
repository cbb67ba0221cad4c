Link-state engine and configuration
===================================

The link-state engine (``u3a_link_state``) is the hub's LTSSM partner. It
drives the sideband, answers the hub's power-management link commands,
emulates U1 and U2 without idling the tunnel, takes U3 at the far side's
request and reports the state that the far side must see. The
configuration unit (``u3a_config``) serves the configuration requests of
both paths, holds the registers and counters, passes downstream link-state
changes to the engine and queues its reports upstream. Both units run on
CLK_LL. State codes, link command types and register fields are those of
the Interface chapter.

States
------

Every sideband output is a register loaded from the next state, so it
changes at the same edge as the state. Every sideband input passes a port
register first, so a condition on an input acts at the second edge after
it is seen on the pin. For example, ``sb_rx_detect`` falls two cycles
after the ``sb_phy_status`` pulse.

.. list-table:: Outputs by state
   :header-rows: 1

   * - State
     - Step
     - ``sb_power_down``
     - ``sb_lfps_send``
     - ``sb_rx_detect``
     - ``link_u0``
     - ``link_active``
   * - SS.Disabled
     -
     - P3
     - 0
     - 0
     - 0
     - 0
   * - Rx.Detect
     - detection
     - P2
     - 0
     - 1
     - 0
     - 0
   * - Rx.Detect
     - wait
     - P2
     - 0
     - 0
     - 0
     - 0
   * - Polling
     - LFPS
     - P0
     - 1
     - 0
     - 0
     - 0
   * - Polling
     - wait
     - P0
     - 0
     - 0
     - 0
     - 0
   * - U0
     - active, or LXU being sent
     - P0
     - 0
     - 0
     - 1
     - 1
   * - U0
     - LAU, LGO_U3 or LPMA being sent, or an answer awaited
     - P0
     - 0
     - 0
     - 1
     - 0
   * - U1
     - idle
     - P1
     - 0
     - 0
     - 0
     - 0
   * - U1
     - exit
     - P1
     - 1
     - 0
     - 0
     - 0
   * - U2
     - idle
     - P2
     - 0
     - 0
     - 0
     - 0
   * - U2
     - exit
     - P2
     - 1
     - 0
     - 0
     - 0
   * - U3
     - idle
     - P3
     - 0
     - 0
     - 0
     - 0
   * - U3
     - exit
     - P3
     - 1
     - 0
     - 0
     - 0
   * - Recovery
     -
     - P0
     - 0
     - 0
     - 0
     - 0

``sb_link_state`` and the ``state`` output carry the code of the state,
and ``sb_rx_termination`` is 1 in every state but SS.Disabled. Note that
``sb_power_down`` keeps P1, P2 or P3 while the exit LFPS is sent.

Three checks apply in every state, ahead of the table below and in this
order:

1. With ``sb_vbus`` low or CONTROL bit 0 clear, the next state is
   SS.Disabled.
2. While ``pb_reset`` is high, the next state is Rx.Detect (wait) with its
   timer at 0, so ``sb_rx_detect`` rises at the first CLK_LL edge after
   the one at which ``pb_reset`` falls.
3. A downstream request with code 0 takes every state but SS.Disabled and
   Rx.Detect (detection) to Rx.Detect (detection) at once. A detection
   under way is not restarted, so an ``sb_phy_status`` seen in the cycle of
   the request is taken as its answer.

``ll_reset`` leaves the engine in Rx.Detect (wait) with its timer at 0, so
``sb_rx_detect`` rises at the first CLK_LL edge after the one at which
``ll_reset`` falls.

.. list-table:: Transitions
   :header-rows: 1

   * - State and step
     - Condition, in order of priority
     - Next state and step
     - Output or timer
   * - SS.Disabled
     - ``sb_vbus`` high and CONTROL bit 0 set
     - Rx.Detect, detection
     -
   * - Rx.Detect, detection
     - ``sb_phy_status`` with ``sb_rx_status`` 3
     - Polling, LFPS
     -
   * - Rx.Detect, detection
     - ``sb_phy_status`` with another status
     - Rx.Detect, wait
     - RX_DETECT_TIME
   * - Rx.Detect, wait
     - timer done
     - Rx.Detect, detection
     -
   * - Polling, LFPS
     - ``sb_lfps_detect``
     - Polling, wait
     - POLLING_TIME
   * - Polling, wait
     - timer done
     - U0, active
     - ``link_enter_u0``
   * - U0, every step
     - ``link_error_rx``, ``link_error_tx`` or a write of CONTROL bit 3,
       once the advertisement is on the pins
     - Recovery
     - RECOVERY_TIME
   * - U0, active
     - LGO_U1 or LGO_U2 that is accepted
     - U0, LAU being sent
     - ``pm_req`` with LAU
   * - U0, active
     - LGO_U1 or LGO_U2 that is not accepted
     - U0, LXU being sent
     - ``pm_req`` with LXU
   * - U0, active
     - U3 request held, ``quiet``, ``rx_hold`` and ``rx_closed`` high,
       ``tx_pending`` and ``tx_unacked`` low
     - U0, LGO_U3 being sent
     - ``pm_req`` with LGO_U3
   * - U0, LXU being sent
     - ``pm_sent``
     - U0, active
     -
   * - U0, LAU being sent
     - ``pm_sent``
     - U0, LPMA awaited
     - PM_TIMEOUT
   * - U0, LPMA awaited
     - LPMA
     - U1 or U2 as requested, idle
     - U2_TIMEOUT for U1
   * - U0, LPMA awaited
     - timer done
     - Recovery
     - RECOVERY_TIME
   * - U0, LGO_U3 being sent
     - ``pm_sent``
     - U0, LAU awaited
     - PM_TIMEOUT
   * - U0, LAU awaited
     - LAU
     - U0, LPMA being sent
     - ``pm_req`` with LPMA
   * - U0, LAU awaited
     - LXU
     - U0, active
     -
   * - U0, LAU awaited
     - timer done
     - Recovery
     - RECOVERY_TIME
   * - U0, LPMA being sent
     - ``pm_sent``
     - U3, idle
     -
   * - U1, idle
     - ``sb_lfps_detect``
     - Recovery
     - RECOVERY_TIME
   * - U1, idle
     - ``tx_pending``, a held U3 request or a write of CONTROL bit 3
     - U1, exit
     - U1_EXIT_TIME
   * - U1, idle
     - timer done
     - U2, idle
     -
   * - U2, idle
     - ``sb_lfps_detect``
     - Recovery
     - RECOVERY_TIME
   * - U2, idle
     - ``tx_pending``, a held U3 request or a write of CONTROL bit 3
     - U2, exit
     - U2_EXIT_TIME
   * - U3, idle
     - ``sb_lfps_detect``
     - Recovery
     - RECOVERY_TIME
   * - U3, idle
     - downstream request with code 2
     - U3, exit
     - U2_EXIT_TIME
   * - U1, U2 or U3, exit
     - timer done or ``sb_lfps_detect``
     - Recovery
     - RECOVERY_TIME
   * - Recovery
     - timer done
     - U0, active
     - ``link_enter_u0``

An LGO_U1 or LGO_U2 is accepted when CONTROL bit 1 or 2 accepts that
state, ``tx_pending``, ``tx_unacked`` and ``rx_payload_owed`` are low and
no U3 request is held. An LGO_U1 or LGO_U2 in the same cycle as a startable U3 request wins.
``link_retrain`` is a one-cycle pulse when the link leaves U0, U1, U2, U3
or Recovery for Rx.Detect or SS.Disabled.

Link errors from hub receive and hub transmit act only in U0, and not in
the cycle of an entry into U0, where they come from the state before it.
In other states they are counted and nothing else. A link error in the
second cycle of U0, or a write of CONTROL bit 3 in its first two cycles,
is held until the advertisement is on the pins, so that U0 lasts at least
three cycles.
A link command taken at the edge of an entry into U0 is ignored. A write of CONTROL bit 3 starts
the LFPS exit in U1 or U2, takes U0 to Recovery and is ignored in U3,
Rx.Detect, Polling, Recovery and SS.Disabled.

Timers
------

One 16-bit timer serves every step that is timed. It takes the register
value when the step starts, and the step then lasts exactly that many
CLK_LL cycles, with 0 acting as 1. A register written during a step takes
effect the next time the step starts.

.. list-table::
   :header-rows: 1

   * - Register
     - Step timed
   * - RX_DETECT_TIME
     - Rx.Detect wait after a detection without a receiver
   * - POLLING_TIME
     - Polling wait after ``sb_lfps_detect``
   * - RECOVERY_TIME
     - Recovery
   * - U1_EXIT_TIME
     - U1 exit, the LFPS that leaves U1
   * - U2_EXIT_TIME
     - U2 exit and U3 exit
   * - U2_TIMEOUT
     - U1 idle before the move to U2
   * - PM_TIMEOUT
     - The wait for LPMA after LAU, and for LAU or LXU after LGO_U3,
       counted from the edge at which ``pm_sent`` is seen

Power-management handshakes
---------------------------

The engine hands each command it sends to hub receive, which places it on
the link command channel behind LGOOD, LBAD, the advertisement and LRTY,
and only in U0. ``pm_req`` is a
level that rises with the step that sends the command. ``pm_type`` holds
the command while ``pm_req`` is high, and ``pm_req`` falls at the edge at
which ``pm_sent`` is high.

The hub starts U1 and U2. The engine decides on LAU or LXU in the cycle in
which the LGO_U1 or LGO_U2 is seen, and ``link_active`` falls at that edge
when it decides on LAU, so no new header starts afterwards and
``hub_up_ready`` falls one cycle later. An LXU leaves ``link_active`` high
throughout. ``link_u0`` stays high until the link leaves U0, and hub
receive judges every word taken while it is high. After LAU the LPMA
chooses U1 or U2 as the hub requested.

The adapter starts U3. While a U3 request is held, ``quiet`` is high and
``tx_pending`` and ``tx_unacked`` are low, the engine raises ``rx_hold``,
and hub receive lowers ``hub_up_ready``. The engine decides on LGO_U3
only from U0 (active), with ``rx_hold`` and ``rx_closed`` high.
``rx_closed`` means that ``hub_up_ready`` is low and no word is in the port
register of hub receive, so every word that the adapter took is in
``quiet`` by then, and ``rx_hold`` keeps ``hub_up_ready`` low at the edge
of the decision. ``link_active`` falls at that edge. After the hub's LAU the engine sends LPMA
and enters U3 at the edge at which ``pm_sent`` is high. The hub's LXU
returns the link to U0 with the request dropped.

A power-management command that the current step does not expect is
ignored and not counted. This covers LGO_U1 and LGO_U2 outside U0
(active), LAU and LXU outside the wait after LGO_U3, and LPMA outside the
wait after LAU.

Held U3 request
~~~~~~~~~~~~~~~

A downstream request with code 5 is held until the adapter is quiet, so
that nothing is left in the buffers when the link enters U3, but for a
router packet that arrives at the edge at which LGO_U3 is decided.

.. list-table::
   :header-rows: 1

   * - Where the request arrives
     - Effect
   * - U0 outside the LGO_U3 exchange, U1, U2, U3 exit, Recovery
     - Held
   * - U3 idle, the LGO_U3 exchange, Rx.Detect, Polling, SS.Disabled
     - Ignored

A held request is cleared by a request with code 2, by entry into
Rx.Detect or SS.Disabled, and in the cycle in which LGO_U3 is decided.
While a request is held, LGO_U1 and LGO_U2 get LXU, and U1 or U2 is left by
LFPS at once. A code 2 outside U3 only cancels a held request, and during
the LGO_U3 exchange it is ignored.

``quiet`` is defined in the Units and internal interfaces chapter. It is
high only when every buffer and queue is empty and no unit holds a word,
header or reply.

Reports
-------

The engine reports the state that the far side sees, which differs from
the link state in two ways. U1, U2 and their exits show as U0. Recovery
shows as Recovery only when it was entered from U0 or from U3 (idle or
exit), and otherwise as U0.

A report is made whenever the state that the far side sees differs from
the last one reported. The report register holds one change. A newer
change replaces one that is still waiting for the upstream control queue,
so a state that ends while the queue is full is not reported. It does so
even when it returns to the state last sent, which is then reported twice
in a row. After ``ll_reset`` or ``pb_reset`` the first state is always
reported, and no report is made while ``pb_reset`` is high. The
configuration unit writes a waiting report into the upstream control queue
ahead of a waiting configuration reply.

Events
------

.. list-table::
   :header-rows: 1

   * - Pulse
     - Counter
     - Counts
   * - ``ev_link_error``
     - 31
     - A cycle with ``link_error_rx``, ``link_error_tx`` or a received link
       command of type 10 to 15, in any state. Sources in one cycle count
       once. A write of CONTROL bit 3 is not counted.
   * - ``ev_recovery``
     - 42
     - Every entry into Recovery, those not reported included
   * - ``ev_u1``
     - 43
     - Entry into U1
   * - ``ev_u2``
     - 44
     - Entry into U2, from U0 or from U1
   * - ``ev_u3``
     - 45
     - Entry into U3
   * - ``ev_idle``
     - 47
     - Rise of ``idle_req``

``idle_req`` is high in U2 (idle) while ``quiet`` is high and CONTROL
bit 4 is set. It is a register loaded from the next state, like the
sideband outputs.

Configuration unit
------------------

Request paths
~~~~~~~~~~~~~

Transport-path entries are popped from the downstream control queue into a
one-entry request register. A link-state change is taken from it in the
cycle after its pop and reaches the engine one cycle later as a one-cycle
``ls_req_valid`` pulse, so changes are taken at most every second cycle.
Hub-path requests from hub receive enter a four-entry queue, whose free
entries (``cfg_free``) hub receive counts in its LCRD rule. A request that
finds this queue full is dropped, which that rule prevents.

Serving order
~~~~~~~~~~~~~

One request is served in each cycle, the transport path first when both
wait. A path is not served again while its earlier request is still in
the read stage or its reply still waits, so the transport path is served
at most every third cycle and the hub path at most every second, and
neither starves the other. A hub request that meets a transport request
is served in the next cycle and sees its write.

A request is served in one cycle and its write takes effect at the end of
that cycle. In the next cycle the read stage reads the register and
builds the reply, so the reply shows the register as it stands one cycle
after the write. DN_CREDITS, UP_CREDITS and BUFFERS are read from a
register that samples their sources each CLK_LL cycle, and HUB_LINK and
LINK_STATE are read directly.

A transport-path reply is written to the upstream control queue. A
hub-path reply goes to hub transmit as a local header, with DW0 of the
request, and the next hub-path request is served in the cycle in which
hub transmit takes it.

``buffer_flush`` drops the request register, the hub-path queue, the read
stage and both replies, and no entry is popped while it is high. The
registers and counters keep their values through a CLK_PB reset alone.

Counters and STATUS
~~~~~~~~~~~~~~~~~~~

Counters 21 to 23 are counted in the unit itself. Events of CLK_LL units
arrive as one-cycle pulses. Events of CLK_PB and CLK_TP units arrive as
2-bit counters that wrap, which the unit samples into one CLK_LL register
and then a second, adding the difference of the two at each edge.
Differences are ignored while ``buffer_flush`` is high and for two cycles
after it falls, because the source counters of the decapsulator and
encapsulator restart at 0 on ``pb_reset``. Events in that window are
lost. An event of a packet that is inside the block when a CLK_PB or
CLK_LL reset comes may or may not be counted.

.. list-table:: Event sources
   :header-rows: 1

   * - Counters
     - Source
     - Form
   * - 16 to 20
     - Decapsulator
     - CLK_PB 2-bit counters
   * - 21, 23
     - Configuration unit, at each request served
     - internal
   * - 22
     - Configuration unit, at each link-state change popped
     - internal
   * - 24 to 30
     - Hub transmit
     - pulses
   * - 31, 42 to 45, 47
     - Link-state engine
     - pulses
   * - 32 to 38
     - Hub receive
     - pulses
   * - 39 to 41
     - Encapsulator
     - CLK_PB 2-bit counters
   * - 46
     - Clock unit (``realign_count``)
     - CLK_TP 2-bit counter, cleared only by ``all_reset``

Each STATUS bit is set in the cycle in which its counter counts.

.. list-table:: STATUS sources
   :header-rows: 1

   * - Bit
     - Counter
   * - 0
     - 46
   * - 1
     - 18
   * - 2
     - 19
   * - 3
     - 20
   * - 4
     - 35
   * - 5
     - 39
   * - 6
     - 31
   * - 7
     - 28

A write of CONTROL bit 8 clears all 32 counters at the edge of the write.
The clearing request's own count in counter 21 or 23 is cleared with the
rest, and STATUS is not affected.

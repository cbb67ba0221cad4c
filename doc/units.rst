Units and internal interfaces
=============================

This chapter fixes the module boundaries of `u3a` and the signals between
them. Each module is in its own file ``rtl/NAME.sv``. Signal names are the
port names of the modules; the top connects equal names.

Clock and reset signals
-----------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Source
     - Meaning
   * - ``clk_tp_free``
     - ``u3a_clock``
     - Free-running CLK_TP branch
   * - ``clk_tp_gated``
     - ``u3a_clock``
     - Gated CLK_TP branch, off in idle
   * - ``clk_pb``
     - ``u3a_clock``
     - CLK_PB, the divide-by-2 gate output, off in idle
   * - ``clk_ll``
     - ``u3a_clock``
     - CLK_LL, the divide-by-4 gate output, never off
   * - ``clk_ll_mem[3:0]``
     - ``u3a_clock``
     - CLK_LL behind one gate per buffer, off in idle: 0 downstream header
       read, 1 downstream data read, 2 upstream header write, 3 upstream
       data write
   * - ``pb_en_next``, ``pb_en``
     - ``u3a_clock``
     - CLK_TP registers. ``pb_en`` is high in the CLK_TP cycle at whose end
       CLK_PB rises, and ``pb_en_next`` one cycle earlier.
   * - ``ll_en_next``, ``ll_en``
     - ``u3a_clock``
     - The same for CLK_LL
   * - ``idle``
     - ``u3a_clock``
     - CLK_TP register: the gated branches are off
   * - ``tp_reset``
     - top
     - Reset of the CLK_TP domain, active high, loaded from
       ``tp_reset_warn`` and held until a CLK_PB edge
   * - ``tp_reset_warn``
     - ``u3a_reset_sync``
     - High one cycle before ``tp_reset`` rises
   * - ``pb_reset``, ``ll_reset``
     - top
     - Resets of the CLK_PB and CLK_LL domains, active high, loaded from
       their warnings at CLK_LL edges, held until an edge at which both
       divided clocks rise and until the divider has taken a ``div_sync``
   * - ``all_reset``
     - top
     - All three synchronizers assert their own reset output
   * - ``credit_restart``
     - top
     - ``tp_reset | pb_reset | ll_reset``
   * - ``buffer_flush``
     - top
     - ``pb_reset | ll_reset``: clears both sides of every split buffer and
       queue
   * - ``wake``
     - top
     - ``rx_busy | credit_restart | config_busy``: ends idle, and holds it
       off until two CLK_LL edges after it falls
   * - ``quiet``
     - top
     - Every buffer, queue and unit is empty (below)

Each reset pin passes through its own ``u3a_reset_sync`` on
``clk_tp_free``: two flops with asynchronous clear behind the pin, then two
plain flops. The first plain flop gives ``reset_warn`` and the second the
synchronizer's ``reset``, which feeds only ``all_reset``. All reset signals
above are CLK_TP registers and are used as synchronous resets in every
domain, and their timing is given in the specification, section Resets.
In ``scan_mode`` both synchronizer outputs follow the pin.

The CLK_LL units (hub receive and transmit, the link-state engine and the
configuration unit) take ``ll_reset``, ``pb_reset`` and ``buffer_flush``
from CLK_LL registers, because they decode them deep into their buffer
controls, which a CLK_TP launch would leave one CLK_TP period for. These
registers load the next values of the CLK_TP registers, which change only
in a CLK_TP cycle that ends at a CLK_LL edge, so the units enter and leave
reset at the same edges as the CLK_LL sides of the buffers. ``quiet``
reaches the link-state engine through one CLK_LL register.

``quiet`` is high when all four buffer occupancies are 0, both control
queues are empty, ``cfg_free`` is 4, and none of ``rx_busy``, the busy
outputs of the decapsulator, encapsulator, transport send and hub receive,
``tx_pending``, ``tx_unacked`` and ``local_valid`` is high. An occupancy is
the write pointer less the release pointer of its buffer, and for a data
buffer the write pointer is the commit pointer.

Crossing rules
--------------

CLK_TP, CLK_PB and CLK_LL rise together at every CLK_LL edge, and every
path between them is timed with one CLK_TP period for setup. No pulse
crosses between domains, because the slower domain can miss it and the
faster one sees it twice. Every crossing signal is a level, a pointer or
a counter:

- Buffer and queue pointers wrap at twice their depth, and each side reads
  the other's pointer directly.
- Events of CLK_PB and CLK_TP logic are counters that wrap, and the
  configuration unit adds the difference seen at each CLK_LL edge. A
  counter must be wider than the most events of one CLK_LL cycle, so the
  malformed count of the decapsulator, which can reach 14 in a cycle, has
  4 bits and every other counter 2 bits. A
  counter is cleared only by the reset of its own domain, because a flush
  is not an event, and the configuration unit adds no difference while
  that domain is in reset.
- Words from CLK_TP to CLK_PB are held in a register that changes only at
  the end of a cycle with ``pb_en_next`` high. Words from CLK_PB to CLK_TP
  are taken at the end of a cycle with ``pb_en`` high.

The buffer control never reads an entry or row before the write of the
same entry or row has happened at an earlier edge.

Data formats
------------

Downstream header entry (184 bits, written by the decapsulator):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[95:0]``
     - USB3 header, DW0 to DW2
   * - ``[111:96]``
     - CRC-16 as received, which equals the one regenerated over
       ``[95:0]`` for every stored header
   * - ``[143:112]``
     - CRC-32 regenerated over the data, inverted when the received CRC-32
       was wrong, 0 for a header without payload
   * - ``[144]``
     - DPH: a payload follows in the next data slot
   * - ``[145]``
     - Received CRC-32 was wrong, 0 for a header without payload
   * - ``[183:146]``
     - 0

Upstream header entry (184 bits, written by hub receive):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[95:0]``
     - USB3 header, DW0 to DW2
   * - ``[111:96]``
     - CRC-16 as received
   * - ``[114:112]``
     - Sequence number as received
   * - ``[115]``
     - DPH: a payload follows in the next data slot
   * - ``[147:116]``
     - Stream bytes 1,024 to 1,027 of a DPH's DPP as received, written
       when hub receive commits the slot, else 0
   * - ``[183:148]``
     - 0

A data slot holds 64 rows of 16 bytes. Downstream rows hold the data
bytes, row ``r`` bytes ``16r`` to ``16r+15``. Upstream rows hold the DPP
stream as the hub sent it, data and CRC-32. Slots are used and released in
order, so the slot of the ``k``-th DPH in a buffer is ``k mod 4``. An
upstream slot holds the first 1,024 bytes of the stream, and the rest of a
1,028-byte stream travels in the header entry of its DPH.

Control queue entry (65 bits): ``[63:0]`` the 8 payload bytes of a
configuration request, configuration reply or link-state change, ``[64]``
1 for a link-state change.

The word from transport receive to the decapsulator has two 64-bit lanes,
lane 0 first. Each lane has its own valid, start and end, and a 128-bit
word may carry the end of one packet in lane 0 and the start of the next in
lane 1. The word from the encapsulator to transport send always starts a
packet in lane 0. Its ``tx_lane1`` is high when lane 1 carries bytes of
the packet, ``tx_end`` marks the word with the last byte, and ``tx_class``
is 3 on every word but the first of a header, configuration reply or
link-state change packet.

Modules
-------

Widths are in brackets; ``W`` is a clock domain: TP (``clk_tp_free`` or
``clk_tp_gated``), PB, LL.

u3a_clock
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk_tp``, ``scan_clk``, ``scan_mode``
     - in
     - Pins
   * - ``div_sync``
     - in
     - Pin; registered on ``clk_tp_free``
   * - ``all_reset``
     - in
     - All three reset synchronizers assert (clears the ``div_sync`` taken
       flag)
   * - ``idle_req``
     - in
     - LL: the link-state engine asks for idle
   * - ``wake``
     - in
     - Transport receive has a word, credit exchange restarts or the
       configuration unit holds a request (ends idle at once)
   * - ``clk_tp_free``, ``clk_tp_gated``, ``clk_pb``, ``clk_ll``,
       ``clk_ll_mem[3:0]``
     - out
     - Clocks
   * - ``pb_en_next``, ``pb_en``, ``ll_en_next``, ``ll_en``, ``idle``
     - out
     - TP registers
   * - ``div_taken``
     - out
     - TP: a ``div_sync`` has been taken since all resets were asserted
   * - ``realign_count[1:0]``
     - out
     - TP event counter of realignments

The clock multiplexer selects ``scan_clk`` in ``scan_mode``. Its output
feeds a clock buffer (``clk_tp_free``) and three ``u3a_clock_gate``
instances of one type for ``clk_tp_gated``, ``clk_pb`` and ``clk_ll``. A
2-bit phase counter on ``clk_tp_free`` has no reset. The CLK_PB gate is
enabled in every second cycle and the CLK_LL gate in every fourth, so that
CLK_PB rises at CLK_TP edges 1, 3, 5 and CLK_LL at edges 1, 5, 9. The
enables of the gated CLK_TP branch, the CLK_PB gate and the four macro
gates also carry ``~idle``. A ``div_sync`` that agrees with the counter
does nothing. One that disagrees moves the counter to the hub's phase and
suppresses CLK_PB and CLK_LL pulses until the next CLK_LL edge of the new
phase, so no cycle of either divided clock is shortened. It counts a
realignment only when the divider had already taken a ``div_sync``. In
``scan_mode`` every gate passes each edge through its test enable.

``idle`` is decided two cycles ahead of the gates, like the enables:
``idle`` in cycle ``c + 2`` is the idle request of cycle ``c``, and
``pb_en_next`` and ``pb_en`` already include it, so no CLK_PB edge is
enabled in idle. The idle request is ``idle_req & ~wake & (settle == 0)``.
``settle`` is a 2-bit counter on ``clk_tp_free`` without reset, loaded
with 2 while ``wake`` is high and counted down at each CLK_TP edge with
``ll_en`` high, which is a CLK_LL edge, so ``idle_req`` is taken only once
it has been decoded from ``quiet`` sampled after ``wake`` fell. Every
reset raises ``wake`` through ``credit_restart``, which loads the counter.
The first edge of ``clk_tp_gated`` comes at the third CLK_TP edge after
``wake`` rises.

u3a_reset_sync
~~~~~~~~~~~~~~

Ports ``clk``, ``rst_n``, ``scan_mode``, outputs ``reset`` and
``reset_warn``. It instantiates ``u3a_sync`` for the two flops with
asynchronous clear.

u3a_tp_rx (TP)
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk_tp_free``, ``clk_tp_gated``, ``tp_reset``,
       ``credit_restart``, ``pb_en_next``
     - in
     -
   * - ``tp_rx_data[63:0]``, ``tp_rx_valid``, ``tp_rx_start``,
       ``tp_rx_end``
     - in
     - Pins
   * - ``tp_rx_credit_valid``, ``tp_rx_credit_class[1:0]``,
       ``tp_rx_credit_reset``
     - out
     - Pins
   * - ``hdr_committed[5:0]``, ``hdr_dropped[5:0]``, ``hdr_released[5:0]``
     - in
     - Header class counters: PB, PB, LL
   * - ``data_committed[2:0]``, ``data_dropped[2:0]``,
       ``data_released[2:0]``
     - in
     - Data class counters: PB, PB, LL
   * - ``ctl_committed[2:0]``, ``ctl_dropped[2:0]``, ``ctl_released[2:0]``
     - in
     - Control class counters: PB, PB, LL
   * - ``rx_lane_data[127:0]``, ``rx_lane_valid[1:0]``,
       ``rx_lane_start[1:0]``, ``rx_lane_end[1:0]``
     - out
     - To the decapsulator; changes only at the end of a cycle with
       ``pb_en_next`` high
   * - ``rx_busy``
     - out
     - TP level: a word is held in the port register or elastic stage
   * - ``dn_credits[14:0]``
     - out
     - Credits the router holds, as in the DN_CREDITS register

The elastic stage, lane packing, credit return and restart are given in
*Datapath*, section Transport receive.

u3a_decap (PB)
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk_pb``, ``pb_reset``, ``tp_reset``, ``buffer_flush``
     - in
     - ``tp_reset`` abandons the packet and DPP in progress
   * - ``rx_lane_*``
     - in
     - From transport receive
   * - ``hb_wr_en``, ``hb_wr_data[183:0]``
     - out
     - Downstream header buffer write
   * - ``hb_full``
     - in
     -
   * - ``db_wr_en``, ``db_wr_row[5:0]``, ``db_wr_data[127:0]``,
       ``db_commit``
     - out
     - Downstream data buffer: row write to the current slot, and the
       commit that completes the slot
   * - ``db_full``
     - in
     -
   * - ``cq_wr_en``, ``cq_wr_data[64:0]``
     - out
     - Downstream control queue write
   * - ``cq_full``
     - in
     -
   * - ``hdr_dropped[5:0]``, ``data_dropped[2:0]``, ``ctl_dropped[2:0]``
     - out
     - Dropped packets by class
   * - ``ev_header[1:0]``, ``ev_payload[1:0]``,
       ``ev_header_crc[1:0]``, ``ev_payload_crc[1:0]``,
       ``ev_malformed[3:0]``
     - out
     - Event counters
   * - ``busy``
     - out
     - A packet or DPP is in progress

The pipeline, its parsing, write and drop rules are given in *Datapath*,
section Decapsulator.

u3a_header_buffer (split)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``wr_clk``, ``wr_mem_clk``, ``rd_clk``, ``rd_mem_clk``,
       ``flush``
     - in
     - Logic and macro clocks of each side; ``flush`` clears every
       pointer
   * - ``wr_en``, ``wr_data[183:0]``
     - in
     - Write the entry at the write pointer and advance it
   * - ``wr_ptr[5:0]``, ``full``
     - out
     - Write side
   * - ``rd_next``
     - in
     - Read the entry at the read pointer and advance it
   * - ``rd_data[183:0]``, ``rd_valid``
     - out
     - Read data, one cycle after ``rd_next``
   * - ``rd_rewind``
     - in
     - Read pointer back to the release pointer
   * - ``rel_next``
     - in
     - Advance the release pointer
   * - ``empty``, ``rd_ptr[5:0]``, ``rel_ptr[5:0]``
     - out
     - ``empty`` when the read pointer equals the written pointer

Four ``u3a_sram_32x46`` side by side, written through an input register
at the write edge after ``wr_en``. ``wr_ptr`` advances at the edge that
takes ``wr_en``, and ``full`` is high when ``wr_ptr`` less ``rel_ptr`` is
32. The read side compares with a written pointer that follows ``wr_ptr``
one write edge later and so counts only entries whose macro write has
happened, and ``empty`` is a register. A registered read enable reads the
entry at the read pointer once, as soon as it is written, and again after
a rewind, and ``rd_data`` holds it until the read pointer moves. A rewind
moves the read pointer to the release pointer as it stands after any
release in the same cycle, and a ``rd_next`` in that cycle is cancelled.
The upstream copy ties ``rel_next`` to ``rd_next`` and ``rd_rewind`` to
0.

u3a_data_buffer (split)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``wr_clk``, ``wr_mem_clk``, ``rd_clk``, ``rd_mem_clk``,
       ``flush``
     - in
     -
   * - ``wr_en``, ``wr_row[5:0]``, ``wr_data[127:0]``
     - in
     - Row write to the slot at the write pointer
   * - ``commit``, ``commit_bytes[10:0]``, ``commit_bad``
     - in
     - Slot complete with its stream length and a bad mark; advance
   * - ``wr_ptr[2:0]``, ``full``
     - out
     -
   * - ``rd_slot[1:0]``, ``rd_row[5:0]``, ``rd_en_lo``, ``rd_en_hi``
     - in
     - Read bytes 0 to 7, bytes 8 to 15 or both of a row
   * - ``rd_data[127:0]``
     - out
     - One cycle later
   * - ``rel_next``
     - in
     - Release the oldest slot
   * - ``rel_ptr[2:0]``, ``committed_ptr[2:0]``,
       ``desc_bytes[43:0]``, ``desc_bad[3:0]``
     - out
     - Read side: release pointer, committed pointer, and each slot's
       descriptor (slot ``s`` at bits ``[11s+10:11s]``)

Four ``u3a_sram_128x64``: slot ``s`` is in pair ``s[1]`` at addresses
``{s[0], row}``, the first macro of a pair holding bytes 0 to 7. Rows are
written through an input register at the write edge after ``wr_en``.
``wr_ptr`` advances at ``commit``, and ``committed_ptr`` follows it one
write edge later, when the last row of the slot is in the macros. A
slot's descriptor is written at its commit. ``full`` is high when
``wr_ptr`` less ``rel_ptr`` is 4, so only committed slots count. The read
side drives ``rd_slot``, ``rd_row`` and the read enables from registers and
reads only committed slots. The downstream copy ties ``commit_bytes`` and
``commit_bad`` to 0 and leaves the descriptors unused, because the header
entry carries the length and the CRC-32 state.

u3a_control_queue (split, registers)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ports ``wr_clk``, ``rd_clk``, ``flush``, ``wr_en``, ``wr_data[64:0]``,
``full``, ``wr_ptr[2:0]``, ``rd_en``, ``rd_data[64:0]`` (the head, without
delay), ``empty``, ``rd_ptr[2:0]``. Four entries.

u3a_hub_tx (LL)
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk_ll``, ``ll_reset``, ``pb_reset``
     - in
     -
   * - ``hub_dn_data[127:0]``, ``hub_dn_valid``, ``hub_dn_ready``,
       ``hub_dn_kind[1:0]``, ``hub_dn_bytes[4:0]``
     - pins
     -
   * - ``hb_*``
     - 
     - Read side of the downstream header buffer
   * - ``db_*``
     - 
     - Read side of the downstream data buffer
   * - ``link_active``
     - in
     - U0 active or LXU being sent: headers may be sent
   * - ``link_enter_u0``
     - in
     - One-cycle pulse on each entry into U0
   * - ``link_retrain``
     - in
     - One-cycle pulse when the link leaves U0 for Rx.Detect
   * - ``rx_lcmd_valid``, ``rx_lcmd_type[3:0]``, ``rx_lcmd_arg[2:0]``
     - in
     - Link command from the hub, registered in hub receive
   * - ``lrty_req``
     - out
     - Level until ``lrty_sent``
   * - ``lrty_sent``
     - in
     - LRTY is on ``hub_dn_lcmd`` in this cycle
   * - ``local_valid``, ``local_header[95:0]``, ``local_ready``
     - in, in, out
     - Configuration reply to the hub, a header not held in the buffer
   * - ``tx_pending``
     - out
     - A header or reply waits to be sent
   * - ``tx_unacked``
     - out
     - A sent header is not yet acknowledged
   * - ``link_error``
     - out
     - One-cycle pulse
   * - ``next_seq[2:0]``, ``oldest_seq[2:0]``, ``hub_credits[2:0]``
     - out
     - HUB_LINK fields ``[2:0]``, ``[6:4]``, ``[10:8]``
   * - ``ev_*``
     - out
     - One-cycle event pulses of counters 24 to 30

The replay of headers from the buffer and of the one local header are kept
in sequence order. The CRC-32 from the header entry is placed after the
last data byte.

u3a_hub_rx (LL)
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk_ll``, ``ll_reset``, ``pb_reset``
     - in
     - 
   * - ``hub_up_*``, ``hub_dn_lcmd_*``
     - pins
     - 
   * - ``hb_wr_en``, ``hb_wr_data[183:0]``, ``hb_wr_ptr[5:0]``,
       ``hb_rel_ptr[5:0]``
     - 
     - Upstream header buffer
   * - ``db_wr_en``, ``db_wr_row[5:0]``, ``db_wr_data[127:0]``,
       ``db_commit``, ``db_commit_bytes[10:0]``, ``db_commit_bad``,
       ``db_wr_ptr[2:0]``, ``db_rel_ptr[2:0]``
     - 
     - Upstream data buffer
   * - ``cfg_req_valid``, ``cfg_req_header[95:0]``, ``cfg_free[2:0]``
     - out, out, in
     - Hub-path configuration request, and free entries of its queue
   * - ``rx_lcmd_valid``, ``rx_lcmd_type[3:0]``, ``rx_lcmd_arg[2:0]``
     - out
     - Registered link command from the hub
   * - ``lrty_req``, ``lrty_sent``
     - in, out
     - 
   * - ``pm_req``, ``pm_type[3:0]``, ``pm_sent``
     - in, in, out
     - Power-management command from the link-state engine
   * - ``link_u0``, ``link_active``, ``link_enter_u0``, ``link_retrain``
     - in
     - 
   * - ``rx_hold``
     - in
     - Holds ``hub_up_ready`` low ahead of LGO_U3
   * - ``advert_pending``
     - out
     - The advertisement of this U0 is not yet selected
   * - ``rx_payload_owed``
     - out
     - An accepted DPP owes payload words, or a DPH is in the port register
   * - ``rx_closed``
     - out
     - ``hub_up_ready`` is low and the port register holds no word
   * - ``link_error``
     - out
     - 
   * - ``expected_seq[2:0]``, ``held_credits[2:0]``, ``waiting_lrty``
     - out
     - HUB_LINK fields ``[14:12]``, ``[18:16]``, ``[19]``
   * - ``rx_busy``
     - out
     - A header or payload is in the pipeline
   * - ``ev_*``
     - out
     - Event pulses of counters 23 and 32 to 38

The LGOOD path has four stages: input register, CRC and sequence check,
buffer write with link command select, output register.
``hub_up_ready`` is a register fed from registers only. It is 0 in reset,
in the cycle after one in which ``link_active`` is low or ``rx_hold`` is
high, and in a cycle that can start a packet while no data slot is free.
A DPH holds a slot from the cycle after it is taken unless it has been
dropped, and a cycle can start a packet unless the open DPP's length
shows that at least two more payload words follow the word in the input
register. A DPP cut by a change out of U0 is committed with its
bad mark.

u3a_link_state (LL)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk_ll``, ``ll_reset``, ``pb_reset``
     - in
     - ``pb_reset`` takes the link to Rx.Detect
   * - ``sb_*``
     - pins
     - 
   * - ``rx_lcmd_*``
     - in
     - 
   * - ``pm_req``, ``pm_type[3:0]``, ``pm_sent``
     - out, out, in
     - 
   * - ``link_error_rx``, ``link_error_tx``
     - in
     - 
   * - ``tx_pending``, ``tx_unacked``
     - in
     - From hub transmit
   * - ``quiet``
     - in
     - Every buffer, queue and unit is empty
   * - ``advert_pending``, ``rx_payload_owed``, ``rx_closed``
     - in
     - From hub receive
   * - ``ls_req_valid``, ``ls_req_state[3:0]``
     - in
     - Downstream link-state change, one-cycle pulse
   * - ``ls_report_valid``, ``ls_report_state[3:0]``, ``ls_report_ready``
     - out, out, in
     - Upstream link-state change
   * - ``control[4:0]``, ``rx_detect_time[15:0]``,
       ``polling_time[15:0]``, ``recovery_time[15:0]``,
       ``u1_exit_time[15:0]``, ``u2_exit_time[15:0]``,
       ``u2_timeout[15:0]``, ``pm_timeout[15:0]``
     - in
     - Register fields; ``control[3]`` is a one-cycle pulse
   * - ``link_u0``, ``link_active``, ``link_enter_u0``, ``link_retrain``,
       ``rx_hold``, ``state[3:0]``
     - out
     - 
   * - ``idle_req``
     - out
     - U2, ``quiet`` and CONTROL bit 4
   * - ``ev_*``
     - out
     - Event pulses of counters 31 and 42 to 45, 47

The states, timers, handshakes and reports are given in *Link-state
engine and configuration*.

u3a_config (LL)
~~~~~~~~~~~~~~~

Serves the transport path from the downstream control queue (it pops link-
state changes too and passes them to the link-state engine), the hub path
from its own four-entry queue, writes replies and link-state reports into
the upstream control queue, and sends hub-path replies through
``local_*``. It holds the registers, adds the event counts of every unit
and drives ``control``, the timers and ``path[7:0]``. Its serving order and
counting are given in *Link-state engine and configuration*, section
Configuration unit. Its output ``busy`` is high while a transport request
is taken or read, while a reply or a link-state report waits for the
upstream control queue, and while a hub-path request is read. None of
these states is in ``quiet``, so ``busy`` joins ``wake``.

u3a_encap (PB)
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk_pb``, ``pb_reset``, ``buffer_flush``
     - in
     - 
   * - ``hb_*``
     - 
     - Read side of the upstream header buffer
   * - ``db_*``
     - 
     - Read side of the upstream data buffer, with descriptors
   * - ``uq_rd_en``, ``uq_rd_data[64:0]``, ``uq_empty``
     - 
     - Upstream control queue
   * - ``path[7:0]``
     - in
     - LL register
   * - ``tx_valid``, ``tx_data[127:0]``, ``tx_lane1``, ``tx_start``,
       ``tx_end``, ``tx_class[1:0]``
     - out
     - To transport send; ``tx_class`` at a start: 0 header, 1 DPH,
       2 control, 3 none
   * - ``tx_ready``
     - in
     - TP register, updated at the end of a cycle with ``pb_en_next``
   * - ``ev_header[1:0]``, ``ev_payload[1:0]``, ``ev_payload_crc[1:0]``
     - out
     - Event counters
   * - ``busy``
     - out
     - 

Parameter ``BUFFER_LANES`` (8 to 16, a multiple of 4) sets the bytes per
CLK_PB cycle of the payload path: slot reads, CRC-32 and realignment.
Header packets are built at 128 bits.

``uq_rd_en`` is high in the cycle in which the entry is loaded into the
word to transport send, and ``hb_rd_next`` depends on registers only.
``busy`` is high while a header, slot or word is held. Slot order, packet
building, CRC handling, rates, event counting and resets are given in
*Datapath*, section Encapsulator.

u3a_tp_tx (TP)
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk_tp_free``, ``clk_tp_gated``, ``tp_reset``,
       ``tp_reset_warn``, ``credit_restart``, ``buffer_flush``,
       ``pb_en_next``, ``pb_en``
     - in
     - 
   * - ``tx_*``
     - 
     - From the encapsulator; ``tx_ready`` out
   * - ``tp_tx_*``
     - pins
     - 
   * - ``up_credits[21:0]``
     - out
     - UP_CREDITS register fields
   * - ``busy``
     - out
     - 

The port registers and the credit counters run on ``clk_tp_free``, and
the split stage, which holds lane 1 of a taken word, on ``clk_tp_gated``.
``busy`` is high while lane 1 is held or a packet is open on the port. The
credit check, word format and abort are given in *Datapath*, section
Transport send.

Wrappers
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Instance of
     - Ports
   * - ``u3a_sram_128x64``
     - ``fakeregfile_128x64``
     - ``wclk``, ``wen``, ``waddr[6:0]``, ``wdata[63:0]``, ``rclk``,
       ``ren``, ``raddr[6:0]``, ``rdata[63:0]``; mask tied high
   * - ``u3a_sram_32x46``
     - ``fakeregfile_32x46``
     - As above with 5 address and 46 data bits
   * - ``u3a_clock_gate``
     - ``ICGx2_ASAP7_75t_R``
     - ``clk``, ``enable``, ``test_enable``, ``gclk``
   * - ``u3a_clock_mux``
     - kit cells
     - ``clk0``, ``clk1``, ``select``, ``clk``
   * - ``u3a_sync``
     - ``DFFASRHQNx1_ASAP7_75t_R``
     - ``clk``, ``clear_n``, ``d``, ``q``: two flops with asynchronous
       clear

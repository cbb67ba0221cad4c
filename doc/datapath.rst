Datapath
========

Downstream, transport receive packs the router's 64-bit words into
two-lane 128-bit words, and the decapsulator turns them into header
entries, slot rows and control queue entries on CLK_PB. Upstream, the
encapsulator builds transport packets on CLK_PB from the upstream header
buffer, the upstream slots and the upstream control queue, and transport
send checks credits and splits each 128-bit word into two port words.
Packet formats, credit classes and the rules for malformed packets are
those of the Interface chapter.

Transport receive
-----------------

The port registers and an elastic stage of eight words run on the
free-running CLK_TP branch, so words that arrive while idle wait there for
the clocks. The port word registers and each word of the stage load only
with a word, behind register-bank clock gates, so that in idle only the
valid flag and the counters of this branch are clocked. At the end of each CLK_TP cycle with ``pb_en_next`` high the
lane register, on the gated branch, takes the next two words of the stage,
or one word in lane 0 when only one is held. Words are paired without
regard to packet boundaries. ``pb_en_next`` is already low in idle and in
the gap of a realignment, so no load is lost. The stage held at most three
of its eight words in unit-level simulation without a realignment. Each
realignment, and a stream that begins in U2 with CONTROL bit 4 set, can
leave up to three more, which limits when a realignment may come
(Specification, Divider synchronization). ``rx_busy`` covers the port
register, the stage and the lane register, because idle must not stop the
gated branch while the lane register still holds a pair.

For each class the count of credits issued is compared with a limit, the
released count of the buffer or queue plus the dropped count of the
decapsulator plus the capacity. These counts are sampled on CLK_TP and the
sum is registered again, so a release or drop counted at one edge can
return a credit on ``tp_rx_credit_valid`` at the earliest in the fourth
CLK_TP cycle after it. Because issued never passes the limit, the check is
an equality. Credits are consumed when a start reaches the port register,
and DN_CREDITS is the count issued less the count consumed.

While ``credit_restart`` is high and for two cycles after it falls, the
issued and consumed counts are loaded with the committed plus dropped
counts, words in the port register are discarded and the lane register is
cleared. The two extra cycles let the last buffer write or drop of the
decapsulator, which it makes at a CLK_PB edge, enter the counts. The
write pointer of the stage follows its read pointer instead of both being
cleared, because the read side stops with the gated clock. ``tp_reset``
clears the port register and the read pointer. The timing at the pins is
given in the specification, section Resets.

Decapsulator
------------

The decapsulator never stalls, because the transport port has no ready.
It takes both lanes of a word in each CLK_PB cycle through seven pipeline
registers, and the header and data buffers add an input register ahead of
their macros. Stage ``n`` ends at the ``n``-th CLK_PB edge after the lane
register is loaded, so a control entry is written at the fifth edge and a
header entry or slot row reaches the macros at the eighth.

.. list-table:: Pipeline
   :header-rows: 1

   * - Stage
     - Register loaded at its end
     - Work
   * - 0
     - Lane register
     - Two lanes from transport receive
   * - 1
     - Framing
     - Each lane word is classed as a start, a continuation or a stray word,
       gets its word number and is marked where its packet ends (end flag,
       word count or cut by a new start). Kind, length and its fit, the DPH
       test, a data length over 1,024 and the stream length are decoded.
   * - 2
     - Parse
     - Both lanes are parsed in turn, lane 0 first. Header and control
       fields are collected and stream dwords counted per lane. Header and
       control packets to write, the end of a stream, DPP drops and drop
       counts are produced.
   * - 3
     - Rows
     - Stream dwords are packed into 16-byte rows, up to four dwords a
       cycle. The CRC-16 is computed and compared.
   * - 4
     - Check
     - Header verdict. DPP open state and the held DPH entry. CRC-32 over
       the row. The received CRC-32 is picked out. Drop counters and the
       control entry.
   * - 5
     - First unshift
     - Control queue written. 8 and 4 zero bytes taken out of the CRC-32
       as needed.
   * - 6
     - Write register
     - 2 and 1 zero bytes taken out, CRC-32 compared, entry built
   * - 7
     - Buffer input registers
     - Full checks, ``hb_wr_en``, ``db_wr_en`` and ``db_commit``
   * - 8
     - Macros
     - Entry and row written

Parsing
~~~~~~~

Stage 2 must parse lane 1 in the same cycle as lane 0, although a segment
in lane 0 shortens the stream that lane 1 is checked against. The checks
of a segment (fits, ends the stream exactly, bytes left) are therefore
computed ahead against every length the stream can have left at lane 1:
the length before the word, after a lane 0 segment, and the full stream of
a DPH that lane 0 opens.

Stream dwords are packed into rows from stream byte 0. The data ends at
least one dword before the stream, so a DPP whose last word leaves more
than four dwords gets its last row one cycle later. A header that waits in
that cycle is held back one cycle, because the header buffer takes one
entry per cycle.

CRC handling
~~~~~~~~~~~~

The CRC-16 is checked in stage 3 and judged in stage 4 before the data
length, so a DPH with a bad CRC-16 is a header CRC-16 error whatever its
length. A stored header has the CRC-16 that it was received with, which
equals the regenerated one.

The CRC-32 is computed over whole rows with the bytes past the data set to
0, and the zero bytes of the last row are then taken back out of the
register by running it backwards, up to 12 bytes in stage 5 and up to 3 in
stage 6. The received CRC-32 starts at stream byte ``L`` and lies in the
last row or begins in the last three bytes of the row before. The entry
of a DPH carries the CRC-32 to send, inverted when the received one was
wrong, and bit 145 marks that case.

Writes
~~~~~~

A DPH entry is written with the commit of its slot, in the same cycle as
the last row or after it, so the payload is complete in the slot when the
entry becomes visible. A DPP checks ``db_full`` at its first row and needs
``hb_full`` low at its commit. A plain header needs ``hb_full`` low and a
control entry ``cq_full`` low. A packet that finds its buffer or queue
full is dropped and counted as malformed, and it frees no credit, because
it was sent without one.

Drops
~~~~~

A malformed packet is counted once. The other packets of a DPP that is
dropped are handled as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - DPP and its segments
     - Counted
   * - DPH with a bad CRC-16 and a data length up to 1,024
     - Segments parsed against the DPH's own data length, then discarded
     - Header CRC-16 error
   * - DPH with a data length over 1,024
     - Segments discarded until the next start that is not a segment
     - Malformed DPH, or a header CRC-16 error when its CRC-16 is bad
   * - DPH dropped for its framing
     - Segments discarded until the next start that is not a segment
     - Malformed DPH
   * - Bad segment
     - DPP dropped, the rest of its segments discarded
     - One malformed packet
   * - Start that is not a segment inside an unfinished DPP
     - DPP dropped and its credits returned
     - The intruding packet as malformed, not the DPP

Counters and resets
~~~~~~~~~~~~~~~~~~~

The event counters (``ev_*``) are cleared only by ``pb_reset``, and the
dropped counts by ``pb_reset`` or ``buffer_flush``. ``tp_reset`` clears
the pipeline and the parser and nothing else. Writes that are already in
the write register when ``tp_reset`` is first seen still happen.

Encapsulator
------------

Headers and slots
~~~~~~~~~~~~~~~~~

Up to two headers are read ahead from the upstream header buffer, and
each entry is released as it is read. A DPH takes the next slot in order
as soon as hub receive has committed it, so the slot of the ``k``-th DPH
is ``k mod 4`` and is taken once ``db_committed_ptr`` differs from the
count of slots taken. The encapsulator counts slots itself and does not
wait for ``db_rel_ptr``, so it can read the next slot while the current
one is still being sent. At most two DPPs are in progress, one being
framed and one being read.

For each DPP the stream length is the data length plus 4, with the data
length taken as 1,024 when the header gives more. The DPP is marked bad
when hub receive marked the slot bad, the data length is over 1,024 or the
slot descriptor's length differs from the stream length. Every data byte
at or past the shorter of the two lengths is sent as 0.

Slot rows are read into a queue of four rows, in halves at 8 lanes and
whole otherwise. Stream bytes 1,024 to 1,027 come from bits ``[147:116]``
of the DPH's header entry in place of a 65th row.

The CRC-32 takes ``BUFFER_LANES`` bytes in each cycle. Its chunks are
aligned to the end of the data by a lead of ``-L mod BUFFER_LANES`` zero
bytes and a preset that returns the register to all ones after the lead,
so the last chunk is never partial. The framer takes a row once the
CRC-32 has read it.

Packet building
~~~~~~~~~~~~~~~

Every packet starts in lane 0 of a word. Byte 0 of a word is the first
byte on the port.

.. list-table::
   :header-rows: 1

   * - Packet
     - Words
     - Contents
   * - USB3 header
     - 2
     - Transport header and DW0 to DW2, then the CRC-16 in lane 0 alone
   * - Configuration reply or link-state change
     - 1
     - Transport header, the 8 payload bytes and 4 zero bytes
   * - DPP segment of ``n`` bytes
     - ``ceil((n + 4) / 16)``
     - Transport header and stream bytes 0 to 11 of the segment, then in
       each word the last 4 bytes of the previous row and the first 12 of
       the current one

Segments start at stream offsets that are multiples of 256, which are row
boundaries, so every segment is the slot's rows shifted by the 4-byte
transport header. A 256-byte segment ends with a word that holds only the
last 4 bytes of its final row.

The received CRC-32 is compared with the regenerated one in the word that
carries its first byte, and replaced there and, when it straddles two
words, in the next. The value sent is inverted when they differ or the
DPP is marked bad, and every inverted CRC-32 is counted (counter 39).

At a packet boundary outside a DPP a waiting control queue entry goes
first, then the next header. A DPH is sent only once its slot is taken.
When a control entry is waiting at a CLK_PB edge at which transport send
does not take a header's start word, the start word is withdrawn
(``tx_valid`` falls) and the entry is loaded at the next edge. The header
is loaded again after it. Only ``tx_valid`` and the framer state depend on
``tx_ready`` for this, so the paths into ``tx_data`` are not lengthened.

Rates
~~~~~

The rates below come from unit-level simulation.

.. list-table::
   :header-rows: 1

   * - ``BUFFER_LANES``
     - CLK_PB cycles per 1,024-byte DPP
     - Limited by
   * - 8
     - 130
     - The CRC-32, 129 steps for 1,028 bytes, and one cycle of framing
   * - 12
     - 110
     - The four rows in flight
   * - 16
     - 83
     - The four rows in flight

The hub delivers a 1,024-byte DPP every 132 CLK_PB cycles. A header packet
alone takes two CLK_PB cycles.

Counters and resets
~~~~~~~~~~~~~~~~~~~

``ev_header`` counts a header packet when its first word is taken, and
``ev_payload`` a DPP when its last word is taken. ``ev_payload_crc``
counts an inverted CRC-32 when the encapsulator loads the word with its
first byte for transport send. None of them counts while ``buffer_flush``
is high. All three count ahead of the port, so counters 39 to 41 include
packets that a reset then aborts there. ``db_release`` is a pulse in the
cycle after the last word of a DPP is taken. ``pb_reset`` and
``buffer_flush`` clear everything but the event counters, which only
``pb_reset`` clears.

Transport send
--------------

Credit check
~~~~~~~~~~~~

The credit check and the send grant take one CLK_TP cycle, the one with
``pb_en_next`` high before each CLK_PB edge. At its end ``tx_ready`` is
loaded from the encapsulator's current word.

.. list-table::
   :header-rows: 1

   * - Word
     - ``tx_ready``
   * - Not a start, or a start of class 3
     - 1
   * - Start of class 0 (header)
     - a header credit is held
   * - Start of class 1 (DPH)
     - a header and a data credit are held
   * - Start of class 2 (control)
     - a control credit is held

``tx_ready`` is loaded with 0 while ``credit_restart`` or
``tp_reset_warn`` is high, and ``tp_reset`` holds it at 0. A word is taken
at the end of a cycle with ``pb_en`` high when ``tx_valid`` and
``tx_ready`` are high, and a start removes the credits of its class
then. A credit from the router is added in the cycle
after its port register. Each count stops at 63, a credit of class 3 is
ignored, and the counts stay 0 while ``credit_restart`` is high.

Word format
~~~~~~~~~~~

Lane 0 of a taken word is on the port in the next CLK_TP cycle and lane 1,
when ``tx_lane1`` is high, in the one after. ``tp_tx_start`` is set on
lane 0 of a start word, and ``tp_tx_end`` on the lane that carries the
last byte of the word marked ``tx_end``. Lane 1 waits in a register on the
gated branch.

Abort
~~~~~

While a packet is open on the port, an abort word replaces its next word
when ``buffer_flush`` is high or in the cycle in which ``tp_reset_warn``
is high. While ``credit_restart`` or ``tp_reset_warn`` is high the port
sends nothing but that abort word, and a word handed over in such a cycle
is lost. After ``tp_reset`` every word is taken and dropped until a start
of class 0, 1 or 2, so the tail of a cut packet and the remaining segments
of a cut DPP never reach the router.

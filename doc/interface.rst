Interface
=========

Bantayan-U3A (`u3a`) joins the router's transport layer to the hub's
upstream-facing USB3 link layer. This chapter gives what is seen at the
ports and in the configuration registers. Byte ``i`` of any multi-byte field
or word lies in bits ``[8i+7:8i]`` (little-endian), and bit 0 of a byte is
sent first on every serial CRC.

Ports
-----

All outputs are registered. Every input of a clocked interface is captured
in a port register before any logic, except ``hub_dn_ready``, which the
adapter must see in the cycle it answers, and ``tp_rx_valid``, which also
enables the clock gate of the word registers. A transfer on a valid/ready interface
happens at a rising clock edge at which both are high.

Clock, reset and test (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_tp``
     - in
     - 1
     -
     - Transport clock, 1.125 GHz (CLK_TP)
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 100 MHz (SCAN_CLK)
   * - ``div_sync``
     - in
     - 1
     - CLK_TP
     - Phase reference of the hub's divide-by-4, high for one CLK_TP cycle
       in the cycle that precedes a hub CLK_LL rising edge
   * - ``rst_tp_n``, ``rst_pb_n``, ``rst_ll_n``
     - in
     - 1 each
     - async
     - Active-low resets of the three domains, asserted asynchronously
   * - ``scan_mode``
     - in
     - 1
     - static
     - Selects SCAN_CLK at the root, opens every root and macro clock gate
       and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - SCAN_CLK
     - Shift enable of the scan chains
   * - ``scan_in``
     - in
     - 16
     - SCAN_CLK
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - SCAN_CLK
     - Scan chain outputs (0 in the RTL, stitched by the flow)

Transport receive (west edge, north half, CLK_TP)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``tp_rx_data``
     - in
     - 64
     - Downstream transport word
   * - ``tp_rx_valid``
     - in
     - 1
     - Word valid. There is no ready: the router sends only against credits.
   * - ``tp_rx_start``
     - in
     - 1
     - First word of a transport packet
   * - ``tp_rx_end``
     - in
     - 1
     - Last word of a transport packet
   * - ``tp_rx_credit_valid``
     - out
     - 1
     - One downstream credit returned to the router
   * - ``tp_rx_credit_class``
     - out
     - 2
     - Class of that credit: 0 header, 1 data, 2 control
   * - ``tp_rx_credit_reset``
     - out
     - 1
     - While high the router clears its downstream credit counts and sends
       nothing

Transport send (west edge, south half, CLK_TP)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``tp_tx_data``
     - out
     - 64
     - Upstream transport word
   * - ``tp_tx_valid``
     - out
     - 1
     - Word valid
   * - ``tp_tx_start``
     - out
     - 1
     - First word of a transport packet
   * - ``tp_tx_end``
     - out
     - 1
     - Last word of a transport packet
   * - ``tp_tx_abort``
     - out
     - 1
     - With ``tp_tx_end``: the packet was cut and must be discarded
   * - ``tp_tx_credit_valid``
     - in
     - 1
     - One upstream credit from the router
   * - ``tp_tx_credit_class``
     - in
     - 2
     - Class of that credit: 0 header, 1 data, 2 control
   * - ``tp_tx_credit_reset``
     - out
     - 1
     - While high the router clears the upstream credits it has granted; it
       grants its initial credits again once it falls

Hub downstream (east edge, north half, CLK_LL)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``hub_dn_data``
     - out
     - 128
     - Downstream word
   * - ``hub_dn_valid``
     - out
     - 1
     - Word valid
   * - ``hub_dn_ready``
     - in
     - 1
     - Hub takes the word
   * - ``hub_dn_kind``
     - out
     - 2
     - 0 header, 1 payload word, 2 last payload word
   * - ``hub_dn_bytes``
     - out
     - 5
     - Valid bytes of a last payload word, 1 to 16
   * - ``hub_dn_lcmd_valid``
     - out
     - 1
     - Link command valid. The hub accepts one in every cycle.
   * - ``hub_dn_lcmd_type``
     - out
     - 4
     - Link command type (table below)
   * - ``hub_dn_lcmd_arg``
     - out
     - 3
     - Sequence number of LGOOD, credit index of LCRD, else 0

Hub upstream (east edge, south half, CLK_LL)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``hub_up_data``
     - in
     - 128
     - Upstream word
   * - ``hub_up_valid``
     - in
     - 1
     - Word valid
   * - ``hub_up_ready``
     - out
     - 1
     - Adapter takes the word
   * - ``hub_up_kind``
     - in
     - 2
     - 0 header, 1 payload word, 2 last payload word
   * - ``hub_up_bytes``
     - in
     - 5
     - Valid bytes of a last payload word, 1 to 16
   * - ``hub_up_lcmd_valid``
     - in
     - 1
     - Link command valid. The adapter accepts one in every cycle.
   * - ``hub_up_lcmd_type``
     - in
     - 4
     - Link command type
   * - ``hub_up_lcmd_arg``
     - in
     - 3
     - Sequence number or credit index

Sideband (east edge, middle, CLK_LL)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sideband follows the LTSSM to MAC and LTSSM to PHY signal tables of
*Integrated LTSSM and MAC Layer of USB 3.0 Device for Reliable SuperSpeed
Data Transactions* (section 2, tables 1 and 2).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``sb_power_down``
     - out
     - 2
     - Requested PHY power state: 0 P0, 1 P1, 2 P2, 3 P3
   * - ``sb_lfps_send``
     - out
     - 1
     - Send LFPS while high
   * - ``sb_rx_detect``
     - out
     - 1
     - Run receiver detection; held until ``sb_phy_status``
   * - ``sb_rx_termination``
     - out
     - 1
     - Receiver terminations present
   * - ``sb_link_state``
     - out
     - 4
     - Link state code (table below)
   * - ``sb_lfps_detect``
     - in
     - 1
     - LFPS is being received
   * - ``sb_phy_status``
     - in
     - 1
     - One-cycle completion of a PHY operation. The PHY answers each rise
       of ``sb_rx_detect`` once.
   * - ``sb_rx_status``
     - in
     - 3
     - Receiver status, 3 (011b) meaning a receiver was detected, read with
       ``sb_phy_status``
   * - ``sb_vbus``
     - in
     - 1
     - VBUS present

Reset and first cycles
~~~~~~~~~~~~~~~~~~~~~~

While a domain is in reset, every port into it holds its transfer
qualifiers inactive: ``hub_up_ready`` is 0 while CLK_LL or CLK_PB is in
reset, no link command or word is sent to the hub while CLK_LL is in reset,
and both credit reset outputs are high while any domain is in reset. These
outputs are registers, so each is inactive from the first CLK_LL edge at
which the domain is in reset, and a word that the hub hands over at that
edge is dropped. The effects of each reset alone are given in the
specification.

Transport packets
-----------------

A transport packet is a 4-byte transport header followed by its payload,
carried in consecutive 64-bit words from ``start`` to ``end``.
``tp_rx_valid`` may be low between the words of a packet. Byte 0 of the
header is byte 0 of the first word, and payload byte 0 is byte 4 of the
first word. A packet has ``ceil((4 + length) / 8)`` words, and bytes
after the payload in the last word are 0.

.. list-table:: Transport header
   :header-rows: 1

   * - Bits
     - Field
   * - ``[2:0]``
     - Kind: 0 USB3 header, 1 DPP segment, 2 link-state change,
       3 configuration request, 4 configuration reply
   * - ``[3]``
     - Reserved, 0
   * - ``[12:4]``
     - Length of the payload in bytes
   * - ``[15:13]``
     - Reserved, 0
   * - ``[23:16]``
     - Path
   * - ``[31:24]``
     - Reserved, 0

.. list-table:: Packet kinds
   :header-rows: 1

   * - Kind
     - Length
     - Payload
     - Credit class
   * - USB3 header (0)
     - 16
     - Bytes 0 to 11 the USB3 header (DW0 to DW2), bytes 12 and 13 its
       CRC-16, bytes 14 and 15 zero
     - header; a data packet header (DPH) needs a data credit as well
   * - DPP segment (1)
     - 1 to 256
     - The next bytes of the DPP stream, which is the data payload
       followed by its CRC-32
     - none
   * - Link-state change (2)
     - 8
     - Byte 0 bits ``[3:0]`` a link state code, other bytes 0
     - control
   * - Configuration request (3)
     - 8
     - Bytes 0 to 3 the request word, bytes 4 to 7 the write data
     - control
   * - Configuration reply (4)
     - 8
     - Bytes 0 to 3 the reply word, bytes 4 to 7 the read data
     - control

A USB3 header is a DPH when its type, DW0 bits ``[4:0]``, is 8. Its data
length is DW1 bits ``[31:16]`` (header bits ``[63:48]``), 0 to 1,024. A DPH
is followed directly by the segments of its DPP stream, with no other
transport packet in between. The stream of ``L`` data bytes has ``L + 4``
bytes. It is cut into segments of at most 256 bytes at 4-byte boundaries
of the stream, so only the last segment can have a length that is not a
multiple of 4. A 1,024-byte DPP therefore takes a header packet of three
words and segments of 256, 256, 256, 256 and 4 bytes.

The path is carried through unchanged in the header of each downstream
USB3 header, and upstream packets carry the PATH register.

Upstream packets leave in the order of the upstream header buffer. A
configuration reply or link-state change is sent only between packets and
never between a DPH and the last segment of its DPP. One that is waiting
at such a boundary goes ahead of the next header, also when that header
is already waiting for its header or data credit.

Upstream, the CRC-16 of each header and the CRC-32 of each DPP are
regenerated. The stream of a DPP always has the data length plus 4 bytes,
with 0 in place of every data byte that the slot does not hold. The CRC-32
is sent inverted when the received CRC-32 differs from the regenerated
one, when hub receive marked the slot bad, or when the stream that the hub
sent was not the data length plus 4 bytes long. A DPH with a data length
over 1,024 is sent as it came, followed
by a stream of 1,028 bytes, the 1,024 bytes of the slot and an inverted
CRC-32. Every inverted CRC-32 counts as an upstream payload CRC-32 error.

An upstream packet cut by a reset ends with an abort word, in which
``tp_tx_valid``, ``tp_tx_end`` and ``tp_tx_abort`` are high,
``tp_tx_start`` is low and the data is 0. The router discards the packet.
For a CLK_TP reset the abort word is the last word before the reset clears
the port, one cycle before ``tp_tx_credit_reset`` rises. For a CLK_PB or
CLK_LL reset it comes in the cycle in which ``tp_tx_credit_reset`` rises.
A packet granted in the cycle before a reset is lost. After a CLK_TP reset
the adapter sends neither the rest of a cut packet nor the remaining
segments of a cut DPP, and it resumes with the next header, configuration
reply or link-state change packet.

A downstream packet ends at the word with ``tp_rx_end`` or at its last
word by length, whichever comes first. A valid word without
``tp_rx_start`` outside a packet is discarded and not counted.

A downstream packet is malformed when its kind is 4 to 7, its length does
not fit its kind, its end flag and its length disagree, a new start cuts
it, it is a segment with no DPH before it, it is not a segment while a DPP
stream is incomplete, a segment runs past the stream, or a DPH gives a
data length over 1,024. The CRC-16 of a header is judged before its data
length, so a DPH with a bad CRC-16 is a header CRC-16 error whatever its
data length, and only one with a good CRC-16 is malformed for its length.
A malformed packet, and the whole DPP it belongs to, is dropped and
counted once, and its credits are returned. *Datapath*, section Drops,
gives how the other packets of a dropped DPP are counted.

Credits
-------

Credits are kept by class in each direction. A header credit stands for
one header buffer entry, a data credit for one data slot that holds a
whole DPP of any length up to 1,024 bytes, and a control credit for one
entry of the control queue, which holds configuration requests and
link-state changes.

.. list-table:: Downstream credit capacity
   :header-rows: 1

   * - Class
     - Entries
   * - Header
     - 32
   * - Data
     - 4
   * - Control
     - 4

The adapter returns one credit per CLK_TP cycle, header before data before
control, whenever the entries of that class that are free, less the credits
that the router holds and the packets on their way in, are more than zero.
A packet consumes its credits when its first word arrives, by its kind
alone: kind 0 a header credit, and a data credit as well when payload byte
0 bits ``[4:0]`` are 8, whatever its CRC-16 or length, kinds 2 to 4 a
control credit, and kinds 1 and 5 to 7 none. A dropped packet frees its
credits at once. A packet that finds its header buffer, data buffer or
control queue full was sent without a credit. It is dropped and counted as
malformed, and no credit is returned for it. After any reset the credit
reset output stays high until the domain is out of reset, the router clears
its counts, and the adapter then returns credits only for entries that are
free at that time. Entries still occupied are returned as they are
released.

Upstream, the adapter starts a header packet only with a header credit,
a DPH only with a header and a data credit, and a configuration reply or
link-state change only with a control credit. Segments need none. The
credit check and the send grant take one CLK_TP cycle. A start consumes
its credits when transport send takes it. The adapter counts at most 63
credits of each class and ignores a credit beyond that, and a credit of
class 3. While credit exchange restarts it holds no upstream credits and
ignores those that arrive, in the window given in the specification,
section Resets.

Hub words
---------

A header word carries a USB3 header packet: bits ``[95:0]`` the header
(DW0 to DW2), ``[111:96]`` its CRC-16, and ``[127:112]`` the link control
word. The link control word holds the header sequence number in bits
``[2:0]``, zeros in ``[10:3]`` and in ``[15:11]`` a CRC-5 over bits
``[10:0]``.

A DPH is followed by its DPP stream in payload words: the data bytes and
then the 4-byte CRC-32, packed from byte 0 of the first payload word. The
last payload word has kind 2 and gives its valid byte count, 1 to 16. A
1,024-byte DPP therefore takes 66 words: the header, 64 data words and a
last word with the 4 CRC bytes.

CRC definitions
~~~~~~~~~~~~~~~

Each CRC is computed serially over its input bits, bit 0 of byte 0 first,
in a register that starts at all ones. For each bit ``b``, ``f = crc[msb]
^ b``, the register shifts left by one, and if ``f`` is 1 it is XORed with
the polynomial. The value sent is the register inverted, low byte first.

.. list-table::
   :header-rows: 1

   * - CRC
     - Width
     - Polynomial
     - Input
   * - CRC-16
     - 16
     - ``0x100B``
     - The 12 header bytes
   * - CRC-32
     - 32
     - ``0x04C11DB7``
     - The data bytes of a DPP
   * - CRC-5
     - 5
     - ``0x05``
     - Bits ``[10:0]`` of the link control word

.. list-table:: Check values
   :header-rows: 1

   * - CRC
     - Input
     - Value sent
   * - CRC-16
     - Bytes ``0x00`` to ``0x0B``
     - ``0x0713``
   * - CRC-32
     - No bytes
     - ``0x00000000``
   * - CRC-32
     - Bytes ``0x00`` to ``0x0F``
     - ``0x11477373``
   * - CRC-5
     - Bits ``[10:0]`` all 0
     - ``0x08``, with bit ``i`` in bit ``11 + i`` of the link control word
       (``0x4000``, and ``0xB007`` for sequence number 7)

Link commands
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type
     - Command
     - Adapter sends
     - Hub sends
   * - 0
     - LGOOD
     - header ``arg`` received good
     - header ``arg`` received good
   * - 1
     - LBAD
     - header received corrupt
     - header received corrupt
   * - 2
     - LRTY
     - replay follows
     - replay follows
   * - 3
     - LCRD
     - one header credit, index ``arg``
     - one header credit, index ``arg``
   * - 4
     - LGO_U1
     - never
     - request for U1
   * - 5
     - LGO_U2
     - never
     - request for U2
   * - 6
     - LGO_U3
     - request for U3
     - never
   * - 7
     - LAU
     - U1 or U2 accepted
     - U3 accepted
   * - 8
     - LXU
     - U1 or U2 rejected
     - U3 rejected
   * - 9
     - LPMA
     - after the hub's LAU
     - after the adapter's LAU

Types 10 to 15 are ignored and counted as link errors (counter 31 and
STATUS bit 6), but they do not take the link to Recovery. A
power-management command that the link state does not expect is ignored
and not counted.

Header retry
~~~~~~~~~~~~

Sequence numbers run from 0 to 7. Each side holds at most four header
credits of the other, so at most four headers are unacknowledged in each
direction. The sender assigns the next sequence number to each new header
and keeps it until the matching LGOOD, which must come in order.

The adapter judges each upstream header when its word is taken:

1. While an LBAD that it sent waits for its LRTY, headers are dropped
   without a reply. An LRTY applies to header words taken in its own cycle
   or later. Payload words take the decision made for their header, even
   when an LRTY is taken between them, and after a header with a bad CRC
   the payload words are dropped until the next header.
2. A header with a bad CRC-16 or CRC-5 gets LBAD, and the adapter waits
   for LRTY.
3. A header whose sequence number is not the one expected, or that comes
   while the hub holds no credit, is dropped and is a link error, which
   takes the link to Recovery.
4. Otherwise the header gets LGOOD with its sequence number and is
   stored. A DPH's payload words follow it into a data slot.

LGOOD or LBAD leaves the adapter at most 5 CLK_LL cycles after the
header word was taken. On the hub link command channel the adapter sends
LGOOD and LBAD first, then LRTY, then power-management commands, and
LCRD last.

On LBAD from the hub, the adapter completes any payload it is sending,
sends LRTY and then sends again, in order and with their sequence
numbers, every header not yet acknowledged.
A replayed DPH is followed by its whole payload again, so its data slot is
released only when the LGOOD of its header has come and its payload has
been sent in full, whichever is later. The first replayed header is
sent no earlier than the cycle in which LRTY leaves the adapter, and the
hub takes an LRTY in the same cycle as a header as coming before it. An
LGOOD out of order, or an LBAD with nothing unacknowledged, is a link
error.

The adapter returns a header credit (LCRD, indices 0 to 3 in turn) while
the hub holds fewer than four and fewer than the free entries of both the
upstream header buffer and the hub-path configuration queue. The hub
returns the adapter's credits the same way.

On each entry into U0, from Polling or Recovery, each side resets the
credits it holds of the other to none, restarts its LCRD indices at 0,
clears a wait for LRTY and an LRTY not yet sent, and advertises: the adapter sends
LGOOD with the sequence number of the last header it accepted (7 after
Polling), then LCRDs for its free entries. The advertisement LGOOD is on
the pins in the third CLK_LL cycle of U0, counting the cycle of the entry
as the first, and U0 is not left for Recovery before it, so every U0
that is left for Recovery, U1, U2 or U3 carries one advertisement, ahead
of any power-management command. A U0 that ends in its first two cycles
for Rx.Detect or SS.Disabled carries none. The
first LGOOD from the hub after that entry acknowledges every
unacknowledged header up to and including its sequence number, and the adapter then sends the rest again,
each taking a credit as a new header does. Leaving U0 for Rx.Detect resets
the sequence numbers of both sides to 0, and headers not yet acknowledged
are sent again as new headers.

The adapter numbers up to three headers ahead of the port, each against a
credit of the hub. A header that was numbered but not taken by the hub
when the link left U0 for Recovery is sent again after Recovery and counts
in counter 25.

Power management
~~~~~~~~~~~~~~~~

The hub requests U1 or U2 with LGO_U1 or LGO_U2. The adapter answers LAU
when the CONTROL register accepts that state, no downstream header or
configuration reply is waiting to be sent, every sent header has been
acknowledged, no U3 request is held and no DPP that it accepted still
owes payload words, a DPH taken in the same cycle as the request
included. Otherwise it answers LXU. After LGO_U1 or LGO_U2 the hub must
send no header until it has the answer, but it can go on with the payload
words of a DPH already sent. After LAU the adapter waits for LPMA and
then enters the state. With no LPMA within PM_TIMEOUT
cycles the link goes to Recovery. In U1 the link moves to U2 after
U2_TIMEOUT cycles.

Either side leaves U1 or U2 by LFPS. The adapter does so when a downstream
header or configuration reply is waiting, a U3 request is held or CONTROL
bit 3 is written. It drives ``sb_lfps_send`` for U1_EXIT_TIME or
U2_EXIT_TIME cycles, ended early by ``sb_lfps_detect``, and then enters
Recovery. An ``sb_lfps_detect`` in U1 or U2 takes the link to Recovery
directly. Recovery lasts RECOVERY_TIME cycles, 0 acting as 1, and ends in U0. Section
Leaving U1 and U2 gives the timing.

U3 is entered only at the far side's request. A downstream link-state
change to U3 is held until the adapter is quiet, with every buffer, queue
and unit empty and every sent header acknowledged, and the adapter then
sends LGO_U3. ``hub_up_ready`` is low from the cycle in which the adapter
decides on LGO_U3 until the link leaves U0 or the hub's LXU comes, so
every header that the adapter took has its reply on the pins ahead of
LGO_U3. A router packet that arrives at the edge of that decision waits
in the adapter through U3. After the hub's LAU the adapter sends LPMA and
enters U3, so LPMA is on the pins in the first cycle that shows U3. The
hub takes it there as a command of the U0 that has ended. An LXU
leaves the link in U0 and ends the request. *Link-state engine and
configuration*, section Held U3 request, gives where a request is held and
what cancels it. A change to U0 while in U3, or an ``sb_lfps_detect``,
leaves U3 through Recovery.

Link states
-----------

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - ``sb_power_down``
     - Tunneled upstream
   * - 0
     - Rx.Detect
     - P2
     - yes
   * - 1
     - Polling
     - P0
     - yes
   * - 2
     - U0
     - P0
     - yes
   * - 3
     - U1
     - P1
     - no
   * - 4
     - U2
     - P2
     - no
   * - 5
     - U3
     - P3
     - yes
   * - 6
     - Recovery
     - P0
     - only when entered from U0 or U3
   * - 7
     - SS.Disabled
     - P3
     - yes

Each tunneled change is sent upstream as a link-state change packet with
the new state's code, by the rules of *Link-state engine and
configuration*, section Reports. Downstream link-state change packets are
requests: code 0 (a warm reset, which takes the link to Rx.Detect), 2
(leave U3) and 5 (enter U3). Other codes are counted and ignored.

The link is in SS.Disabled while ``sb_vbus`` is low or CONTROL bit 0 is 0.
Otherwise it starts in Rx.Detect, where ``sb_rx_detect`` is held until
``sb_phy_status``. With ``sb_rx_status`` 3 the link enters Polling, else
it tries again after RX_DETECT_TIME cycles. Polling drives
``sb_lfps_send`` until ``sb_lfps_detect`` is seen, then waits
POLLING_TIME cycles and enters U0. ``sb_rx_termination`` is 1 in every
state but SS.Disabled.

Leaving U1 and U2
~~~~~~~~~~~~~~~~~

Edges are counted on CLK_TP and CLK_LL, which rise together at every
CLK_LL edge. Each way out of U1 or U2 ends in Recovery, which lasts
exactly RECOVERY_TIME CLK_LL cycles, 0 acting as 1, and is followed by U0.

.. list-table::
   :header-rows: 1

   * - Cause
     - ``sb_lfps_send``
     - Recovery from
   * - ``sb_lfps_detect`` first high at CLK_LL edge ``n``
     - stays low
     - edge ``n + 1``
   * - A packet from the router (below), exit LFPS rising at edge ``m``
     - high from edge ``m`` for U1_EXIT_TIME or U2_EXIT_TIME cycles
     - the edge at which the LFPS ends
   * - ``sb_lfps_detect`` first high at edge ``n`` during the exit LFPS
     - falls at edge ``n + 1``
     - edge ``n + 1``

The rule for ``sb_lfps_detect`` holds in U3 as well. In U1 the link moves
to U2 exactly U2_TIMEOUT cycles after it entered U1, and it stays in U2
until one of the causes above.

The adapter starts its exit LFPS for the packets in the table below. Let
``t`` be the CLK_TP edge at which the last word of such a packet is taken
at the port. ``sb_lfps_send`` rises at the first CLK_LL edge at or after
``t + L``, where ``L`` depends on whether the adapter is running or idle
when the first word of the packet arrives. It is running in U1, and in U2
with CONTROL bit 4 clear. It is idle in U2 with CONTROL bit 4 set once
64 CLK_TP cycles have passed since the entry into U2 and since the last
word of a transport packet in either direction.

.. list-table::
   :header-rows: 1

   * - Packet
     - Last word
     - ``L`` running
     - ``L`` idle
   * - USB3 header with a good CRC-16, not a DPH
     - of its header packet
     - 25
     - 26
   * - DPH with a good CRC-16
     - of the last segment of its DPP
     - 25
     - 26
   * - Link-state change with code 5
     - of the packet
     - 27
     - 27
   * - Configuration request that writes CONTROL with bit 3 set
     - of the packet
     - 23
     - 23

The edge is exact for the packets of the table other than a DPH. For a
DPH, whose header packet already starts the clocks, and for any packet
that arrives in U2 with CONTROL bit 4 set before the adapter counts as
idle, the exit LFPS rises no earlier than the running edge and no later
than one CLK_LL cycle after the idle edge. The edge then depends on the
lane of transport receive that takes the last word, which follows from
the packets before it, and on when the clocks stop and start again. When
several such packets arrive, the earliest edge counts.

A packet of the table that is taken while the link is still in U0, after
the adapter answered LAU, starts the exit LFPS no earlier than the first
CLK_LL edge after the entry into U1 or U2, and no later than one CLK_LL
cycle after the running edge that the table gives.

Configuration
-------------

Requests
~~~~~~~~

Both request paths carry the same request word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Request word
     - Reply word
   * - ``[5:0]``
     - Register address
     - Register address
   * - ``[6]``
     - Reserved
     - Reserved
   * - ``[7]``
     - 1 for a write
     - 1 for a write
   * - ``[15:8]``
     - Tag
     - Tag of the request
   * - ``[16]``
     - Reserved
     - 1 if the address is 48 or more
   * - ``[31:17]``
     - Reserved
     - Reserved

The transport path uses configuration request and reply packets. The hub
path uses a Vendor Device Test LMP, a USB3 header of type 0 with subtype 3
in DW0 bits ``[8:5]``, whose DW1 is the request word and DW2 the write
data. The reply goes to the hub as the same LMP type with DW0 of the
request, DW1 the reply word and DW2 the read data. Every other LMP is
carried through like any header. Reserved bits of a reply word are 0.

A reply gives the register as it stands one CLK_LL cycle after the
request's write, so it shows the write, a hardware update at the same
edge and the request's own count in counter 21 or 23. A request to an
address of 48 or more changes nothing and gets a reply with bit 16 set
and read data 0.

A configuration request from the transport path that arrives while the
adapter is idle (section Leaving U1 and U2) wakes the clocks, and
its reply leaves whole, with no gap between its words, no later than
three CLK_TP cycles and one CLK_LL cycle after the reply to the same
request at the same CLK_TP phase would leave a running adapter. The
adapter does not return to idle before the reply has left.

Requests of the two paths that meet in one cycle are served transport
path first, and a hub-path request then sees the transport request's
write. A hardware update and a write to the same register in one cycle
give: a hardware event sets its STATUS bit even when the same write clears
it; a counter cleared by CONTROL bit 8 reads 0 afterwards, and an event in
that cycle is not counted; writes to read-only registers are ignored.

Registers
~~~~~~~~~

Addresses are register numbers. RW registers have the reset value given;
read-only registers show live values. Bits outside the listed fields read
0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0
     - ID
     - RO
     - ``0x55334131``
     - Block identifier
   * - 1
     - CONTROL
     - RW
     - ``0x17``
     - ``[0]`` link enable, ``[1]`` accept U1, ``[2]`` accept U2,
       ``[3]`` force Recovery (reads 0), ``[4]`` idle clock gating enable,
       ``[8]`` clear counters (reads 0)
   * - 2
     - STATUS
     - W1C
     - 0
     - ``[0]`` ``div_sync`` realigned the divider, ``[1]`` downstream
       header CRC-16 error, ``[2]`` downstream payload CRC-32 error,
       ``[3]`` malformed downstream packet, ``[4]`` LBAD sent,
       ``[5]`` upstream payload CRC-32 error, ``[6]`` link error,
       ``[7]`` LBAD received
   * - 3
     - LINK_STATE
     - RO
     -
     - ``[3:0]`` link state code, ``[7:4]`` code of the last downstream
       link-state change, ignored codes included (0 after reset)
   * - 4
     - PATH
     - RW
     - 0
     - ``[7:0]`` path of upstream transport packets
   * - 5
     - RX_DETECT_TIME
     - RW
     - 16
     - ``[15:0]`` CLK_LL cycles between receiver detections
   * - 6
     - POLLING_TIME
     - RW
     - 64
     - ``[15:0]`` CLK_LL cycles of Polling after LFPS is seen
   * - 7
     - RECOVERY_TIME
     - RW
     - 32
     - ``[15:0]`` CLK_LL cycles of Recovery
   * - 8
     - U1_EXIT_TIME
     - RW
     - 8
     - ``[15:0]`` CLK_LL cycles of LFPS to leave U1
   * - 9
     - U2_EXIT_TIME
     - RW
     - 16
     - ``[15:0]`` CLK_LL cycles of LFPS to leave U2 or U3
   * - 10
     - U2_TIMEOUT
     - RW
     - 256
     - ``[15:0]`` CLK_LL cycles in U1 before U2
   * - 11
     - PM_TIMEOUT
     - RW
     - 64
     - ``[15:0]`` CLK_LL cycles to wait for LAU, LXU or LPMA
   * - 12
     - DN_CREDITS
     - RO
     -
     - Credits the router holds: ``[5:0]`` header, ``[10:8]`` data,
       ``[14:12]`` control
   * - 13
     - UP_CREDITS
     - RO
     -
     - Credits held from the router: ``[5:0]`` header, ``[13:8]`` data,
       ``[21:16]`` control
   * - 14
     - HUB_LINK
     - RO
     -
     - ``[2:0]`` next sequence number to send, ``[6:4]`` oldest
       unacknowledged, equal to ``[2:0]`` when no header is
       unacknowledged, ``[10:8]`` credits held from the hub, ``[14:12]``
       expected sequence number, ``[18:16]`` credits the hub holds,
       ``[19]`` waiting for LRTY
   * - 15
     - BUFFERS
     - RO
     -
     - Occupancy: ``[5:0]`` downstream headers, ``[10:8]`` downstream
       slots, ``[21:16]`` upstream headers, ``[26:24]`` upstream slots
   * - 16 to 47
     - counters
     - RO
     - 0
     - 32-bit event counters that wrap, listed below

.. list-table:: Counters
   :header-rows: 1

   * - Address
     - Counts
   * - 16
     - Downstream headers stored
   * - 17
     - Downstream DPPs stored
   * - 18
     - Downstream header CRC-16 errors
   * - 19
     - Downstream payload CRC-32 errors
   * - 20
     - Malformed downstream packets
   * - 21
     - Transport-path configuration requests, counted when served
   * - 22
     - Downstream link-state changes, ignored codes included, counted when
       taken from the control queue
   * - 23
     - Hub-path configuration requests, counted when served
   * - 24
     - Headers sent to the hub with a sequence number used for the first
       time
   * - 25
     - Headers sent to the hub again, with a sequence number used before
   * - 26
     - Payloads sent to the hub
   * - 27
     - LGOOD received
   * - 28
     - LBAD received
   * - 29
     - LCRD received
   * - 30
     - LRTY sent
   * - 31
     - Link errors
   * - 32
     - Headers accepted from the hub
   * - 33
     - Payloads received from the hub
   * - 34
     - LGOOD sent
   * - 35
     - LBAD sent
   * - 36
     - LCRD sent
   * - 37
     - LRTY received
   * - 38
     - Headers dropped while waiting for LRTY
   * - 39
     - Upstream payload CRC-32 errors
   * - 40
     - Upstream header packets sent
   * - 41
     - Upstream DPPs sent
   * - 42
     - Entries into Recovery
   * - 43
     - Entries into U1
   * - 44
     - Entries into U2
   * - 45
     - Entries into U3
   * - 46
     - ``div_sync`` realignments
   * - 47
     - Entries into idle

Bantayan-U3A specification
==========================

Bantayan-U3A is the tunneled USB3 upstream adapter of a USB4 hub. It joins
the hub's upstream-facing USB3 link layer to the router's transport layer.
Downstream, transport packets from the router are rebuilt into USB3 header
packets and data packets (DPPs) and sent to the hub. Upstream, the hub's
headers and DPPs are cut into transport packets. Toward the hub the
adapter is the link partner: it acknowledges and replays headers, answers
power-management link commands and emulates U1 and U2, while the LTSSM
changes that matter to the far side travel through the tunnel.

The block is one flat level, `u3a`. The ports, packet formats, link
protocol and registers are given in the Interface chapter, and the module
boundaries in the Units and internal interfaces chapter.

.. toctree::

   interface
   units
   hub_link
   link_state
   datapath
   retry_model
   design_review
   integration
   limitations
   release_1.0
   release_1.0.1
   release_1.1
   release_1.2
   release_1.2.1

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Transport receive
     - ``u3a_tp_rx``
     - CLK_TP
     - Port registers, elastic stage, credit return by class, packing of
       64-bit words into two-lane 128-bit words
   * - Decapsulator
     - ``u3a_decap``
     - CLK_PB
     - Parses transport packets, checks CRC-16 and CRC-32, writes headers,
       slots and control entries
   * - Header buffer (two)
     - ``u3a_header_buffer``
     - split
     - 32 entries of 184 bits in four 32x46 macros
   * - Data buffer (two)
     - ``u3a_data_buffer``
     - split
     - Four 1,024-byte slots in four 128x64 macros
   * - Control queue (two)
     - ``u3a_control_queue``
     - split
     - Four entries of configuration and link-state packets
   * - Hub transmit
     - ``u3a_hub_tx``
     - CLK_LL
     - Downstream headers and payloads, sequence numbers, replay
   * - Hub receive
     - ``u3a_hub_rx``
     - CLK_LL
     - Upstream words, the LGOOD path, link command select
   * - Link-state engine
     - ``u3a_link_state``
     - CLK_LL
     - LTSSM emulation, U1 and U2 timing, tunneled link-state changes,
       idle request
   * - Configuration
     - ``u3a_config``
     - CLK_LL
     - 48 registers, both request paths, event counters
   * - Encapsulator
     - ``u3a_encap``
     - CLK_PB
     - Builds header packets and DPP segments, regenerates CRCs
   * - Transport send
     - ``u3a_tp_tx``
     - CLK_TP
     - Credit check and send grant, 128-bit to 64-bit split, abort
   * - Clock unit
     - ``u3a_clock``
     - root
     - Scan multiplexer, phase counter, root and macro clock gates
   * - Reset synchronizer (three)
     - ``u3a_reset_sync``
     - CLK_TP
     - Asynchronous assertion at the pin, synchronous assertion and
       release inside

Data flow and rates
-------------------

The transport side moves 64 bits in every CLK_TP cycle (72 Gbps) and the
hub side 128 bits in every CLK_LL cycle (36 Gbps). A 1,024-byte DPP takes
136 transport words (a three-word header packet, four segments of 33 words
and a one-word segment that carries the last four bytes of the stream) and
66 hub words (the header, 64 data words and a word with the CRC-32). The
router can therefore deliver a DPP in 136 CLK_TP cycles, while the hub
needs 264. The throughput goal of 35.5 Gbps is 98.6% of the hub's rate, so
the hub transmitter must send DPPs back to back: one idle CLK_LL cycle per
DPP would already give 35.46 Gbps.

Downstream, transport receive packs words into two lanes of a 128-bit
CLK_PB word without gaps, so a word may hold the end of one packet and the
start of the next. The decapsulator parses both lanes in one cycle and
never stalls, because the transport port has no ready. If each packet had
to start a new 128-bit word, a stream of three-word header packets would
need four CLK_TP cycles per packet against the three in which they arrive,
and 32 header credits allow 32 such packets back to back. The downstream
path is 128 bits wide at every ``BUFFER_LANES`` setting for the same
reason: credits bound the packets in flight but not their rate.

Upstream, ``BUFFER_LANES`` sets the bytes per CLK_PB cycle of the payload
path in the encapsulator (slot reads, CRC-32 and realignment). At 8 lanes
the 1,028 bytes of a 1,024-byte DPP stream take 128.5 CLK_PB cycles, and
the encapsulator as built sends such a DPP every 130 cycles in unit-level
simulation, within the 132 CLK_PB cycles in which the hub delivers its 66
words. The block uses 16 lanes (83 cycles), the setting nearest the
planned cell count. Headers and
transport framing are built at 128 bits at every setting. Segments start
at stream offsets that are multiples of 256, so the upstream realignment is
a fixed shift of four bytes behind the transport header.

CRC handling
~~~~~~~~~~~~

Every CRC is checked where it enters and regenerated where it leaves.
Downstream, a header with a bad CRC-16 cannot be trusted and is dropped
with its DPP, and its credits are returned. A DPP whose CRC-32 is wrong is
forwarded with the regenerated CRC-32 inverted, so the hub rejects it as
it would have rejected the original. Upstream, the hub link's retry
protects headers, and the encapsulator regenerates the CRC-16 and CRC-32,
inverting the CRC-32 when the received one was wrong or the payload was cut.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Contents
   * - CLK_TP
     - port ``clk_tp``
     - 888.889 ps
     - 27 / 8 ps
     - Transport ports, elastic stage, credit counters, converters, clock
       unit, reset synchronizers
   * - CLK_PB
     - divide-by-2 gate
     - 1,777.778 ps
     - 53 / 8 ps
     - Decapsulator, encapsulator, write side of the downstream buffers,
       read side of the upstream buffers
   * - CLK_LL
     - divide-by-4 gate
     - 3,555.556 ps
     - 107 / 8 ps
     - Hub units, link-state engine, configuration, the other buffer sides
   * - SCAN_CLK
     - port ``scan_clk``
     - 10 ns
     - 300 / 8 ps
     - Scan shift only

The root is at the middle of the south edge. ``clk_tp`` and ``scan_clk``
meet in ``u3a_clock_mux``, selected by ``scan_mode``. Its output feeds a
clock buffer for the free-running CLK_TP branch and three integrated clock
gates of one type, for the gated CLK_TP branch, CLK_PB and CLK_LL. The
dividers are these gates. A 2-bit phase counter on the free-running branch
enables the CLK_PB gate in every second cycle and the CLK_LL gate in every
fourth, so CLK_PB and CLK_LL are generated clocks on the gate outputs with
edges 1, 2, 5 and 1, 2, 9 of CLK_TP. Their high phase is one CLK_TP high
phase. No divider flop and no second gate stand ahead of a divided tree,
so all three trees start at one point and can be built to one latency.

CLK_TP, CLK_PB and CLK_LL rise together at every CLK_LL edge. Every path
between them is a timed path with one CLK_TP period for setup, because a
register on the faster clock that changes at the edge before a slower
capture edge leaves exactly one CLK_TP period, and the hold check is edge
aligned. About 600 bits cross between CLK_TP and CLK_PB in the converters,
and the two-port macros are written on one clock of the family and read on
another. The crossing rules of the Units chapter keep every crossing a
level, pointer or counter, so no event is lost or seen twice.

The three trees are built to one common latency of at most 350 ps at the
crossing registers and macro pins, so that their spread, not their
difference, uses the 80 ps skew budget. The 420 ps limit of CLK_PB and
CLK_LL is a ceiling, not a target.

Macro clock offset
~~~~~~~~~~~~~~~~~~

The macros need 50 ps of hold, 55 ps with the 10% derate that their
typical-only timing view carries, so their clock pins are placed ahead of
the common latency. The clock pins of one buffer on one clock form a group.
A group is fed from its branch root by a trunk of BUFx12 cells at most
80 um apart, then by delay buffers (BUFx4, about 23 ps each at SS), the
buffer's macro gate on the CLK_LL side, a hub at the middle of the group
and one BUFx12 a pin. The tree stage adds delay buffers until the mean
arrival of each group at SS, with placement parasitics, is within half a
delay buffer of the common latency less the lead.

The lead is as large as the skew budget across crossing registers and macro
pins allows at SS, where that budget is tightest. The macro pins are the
earliest of these sinks, so the latest crossing register and the earliest
macro pin set the spread:

.. list-table:: Skew budget of the macro lead, SS
   :header-rows: 1

   * - Term
     - ps
   * - Latest crossing register above the common latency
     - 14
   * - Lead of the macro pins
     - 34
   * - Settling of a trunk, half a delay buffer
     - 12
   * - Spread of the pins within a group
     - 5
   * - Placement estimate against the extracted layout
     - 14
   * - Total, against the limit of 80
     - 79

The last term was measured on run R12 between its tree stage and its
extracted routed layout: one macro pin came 13.6 ps earlier against the
mean of the crossing registers, and the latest crossing register 0.1 ps
later. At TT and FF the same terms were 13.1 and 12.5 ps, and the tree
stage reads no more spread there than at SS, so SS sets the lead. At FF
the lead is about 23 ps against the mean of the crossing registers, so a
flop launch of about 40 ps meets 55 ps plus 8 ps of uncertainty less
23 ps, where a late macro clock would need about five hold buffers on each
of over a thousand macro inputs. Read data pays the lead from a period of
1,778 ps or 3,556 ps.

Idle
~~~~

In emulated U2 with no traffic, with CONTROL bit 4 set, the link-state
engine requests idle. The clock unit then turns off the gated CLK_TP
branch, the CLK_PB gate and the four CLK_LL macro gates, one for each
buffer's CLK_LL side. The free-running branch keeps the transport port
registers, the elastic stage, the credit counters and the wake logic.
CLK_LL keeps running, and its register banks are gated by their enables
through clock gates that synthesis inserts.

Idle is decided two CLK_TP cycles ahead of the gates, like the divider
enables: ``idle`` in cycle ``c + 2`` is the idle request of cycle ``c``.
``wake`` is high while transport receive holds a word, while credit
exchange restarts and while the configuration unit holds a request or a
reply that has not yet been written to the reply queue, so a word from the
router or a reset of any domain ends idle at once. The first edge of the gated CLK_TP branch is then the third
CLK_TP edge after ``wake`` rises, and the first CLK_PB edge the third or
fourth, depending on the phase. A word that arrives while idle waits in
the elastic stage. Its eight words cover the wake latency, because credits
already granted let the router send at once.

``quiet`` is sampled at one CLK_LL edge and decoded into ``idle_req`` at
the next, so ``idle_req`` lags the domains by up to two CLK_LL cycles. The
clock unit therefore takes ``idle_req`` only once two CLK_LL edges have
passed after the edge at which ``wake`` falls. The idle request of cycle
``c`` is ``idle_req`` and not ``wake`` in cycle ``c``, with two CLK_LL
edges after the fall of ``wake`` at or before the start of cycle ``c``.
The first of these edges samples ``quiet`` in a cycle with ``wake``
already low, so the gates close only when every domain was quiet after
the packet had left transport receive and the configuration unit.

The rule for the gates follows. Let ``w`` be the last CLK_TP cycle in
which ``wake`` is high, so that ``wake`` falls at the edge that ends it,
and let ``e1`` and ``e2`` be the first two CLK_LL edges after that edge.
The first edge that the gates can hold back is the third CLK_TP edge
after ``e2``. They hold it back only if ``quiet`` was high in the CLK_TP
cycle that ends at ``e1``, in U2 with CONTROL bit 4 set, and ``wake`` has
stayed low. With CLK_LL edges four CLK_TP edges apart, that edge is the
8th to the 11th CLK_TP edge after ``wake`` falls, and later when a
realignment stretches a CLK_LL cycle. Work that moves from transport
receive or the configuration unit to another domain therefore only has to
show in ``quiet`` in the cycle that ends at ``e1``, at least one CLK_TP
cycle after ``wake`` falls, and the busy terms of ``quiet`` and ``wake``
overlap at every hand-over. A configuration request is in none of the
terms of ``quiet`` between the control queue and the reply queue, which
is why the configuration unit's state is part of ``wake``. In releases
1.0 and 1.0.1 the gates could hold back the third CLK_TP edge after
``wake`` fell, on an ``idle_req`` decoded from ``quiet`` sampled before
the packet arrived, so the hand-over had to reach ``idle_req`` within one
CLK_TP cycle, and they closed while a configuration request was inside
the configuration unit, which delayed its reply by up to 14 CLK_TP
cycles.

Divider synchronization
~~~~~~~~~~~~~~~~~~~~~~~

``div_sync`` aligns the phase counter with the hub's own divide-by-4. It
is captured on the free-running CLK_TP branch. When the pin is high in the
CLK_TP cycle before edge ``H``, CLK_LL rises at edges ``H + 4k`` from then
on. A ``div_sync`` that agrees with the running phase changes nothing.

The gate enables are registers set two edges ahead, so edges ``H + 1`` and
``H + 2`` still follow the old phase, and CLK_PB follows the new phase from
``H + 3``. When the old phase has a CLK_LL edge at ``H + 1`` or ``H + 2``,
the CLK_LL and CLK_PB edges at ``H + 4`` are suppressed and the first
CLK_LL edge of the new phase is ``H + 8``, so one CLK_LL cycle lasts 7 or
6 CLK_TP cycles. Otherwise the first is ``H + 4``, and the stretched cycle
lasts 5. No cycle of either divided clock is shortened.

A realignment leaves up to three more words in the eight-word elastic
stage of transport receive. The gates can close a few cycles after the
entry into U2 with CONTROL bit 4 set, before the adapter counts as idle
for the exit timing (Interface, Leaving U1 and U2), so a stream that
begins in U2 with CONTROL bit 4 set leaves up to three while the clocks
restart; a stream begins in U2 when ``sb_link_state`` shows U2 in the
cycle in which its first word is on ``tp_rx``. The stage gives back one
word in each CLK_TP cycle in which the router sends no word. So count
three words for each realignment, and three for a stream that begins in U2
with CONTROL bit 4 set, less one for each such cycle, down to none. A
realignment may come only while this count is at most three. The hub's
divide-by-4 runs from the same CLK_TP, so its phase changes only when it
restarts.

The clock unit keeps a flag that a ``div_sync`` has been taken. Any pulse
sets it, and it is cleared only while all three reset synchronizers
assert, so at power-up or after a full reset exactly one ``div_sync``
pulse is needed, and a later reset of one domain alone needs none. CLK_PB
and CLK_LL are held in reset after their pins release until the flag is
set, so a counter with a random phase after power-up or scan never runs
traffic. A realignment sets STATUS bit 0 and is counted only while the
flag is already set, so the first pulse after a full reset is never
counted.

Resets
------

Each domain has its own asynchronous, active-low reset pin. Each pin goes
through its own ``u3a_reset_sync`` on the free-running CLK_TP branch: two
flops cleared asynchronously by the pin and a plain flop, whose output is
the domain's reset warning. The domain resets (``tp_reset``, ``pb_reset``
and ``ll_reset``) are CLK_TP registers in the top, loaded from the
warnings, and are used as synchronous resets in every domain, because a
reset that falls at an arbitrary time would reach the running neighbours
of a domain as an untimed event. The warning gives transport send one
cycle before its own reset. A second plain flop in each synchronizer feeds
only ``all_reset``. The pulse on a pin must last at least two CLK_TP
cycles. Control registers are reset, datapath registers are not, and their
contents are ignored until a control bit qualifies them.

.. list-table:: Reset timing, in CLK_TP edges
   :header-rows: 1

   * - Signal
     - Rises
     - Falls
   * - Reset warning (``tp_reset_warn`` and those of the other domains)
     - At the first edge after the pin falls
     - At the third edge after the pin rises
   * - ``tp_reset``
     - One cycle after ``tp_reset_warn``
     - At the first CLK_PB edge after ``tp_reset_warn`` falls
   * - ``pb_reset``, ``ll_reset``
     - At the first CLK_LL edge after the domain's warning rises
     - At the first edge after the rise and after the warning falls at
       which CLK_PB and CLK_LL both rise and the divider has taken a
       ``div_sync`` (from edge ``H + 2`` on, ``H`` being the edge that
       takes the pulse)
   * - ``credit_restart``
     - With the first domain reset to rise
     - With the last domain reset to fall
   * - ``buffer_flush``
     - With the first of ``pb_reset`` and ``ll_reset`` to rise
     - With the last of them to fall
   * - ``tp_rx_credit_reset``, ``tp_tx_credit_reset``
     - One cycle after ``credit_restart``
     - One cycle after ``credit_restart``

A domain reset falls only at an edge of the clocks that take it, so every
domain that takes a reset sees it even while its clock is idle or
stretched, and both sides of every buffer see ``buffer_flush``. A reset of
any domain also ends idle.

``pb_reset`` and ``ll_reset`` change only at CLK_LL edges. All CLK_LL
logic, units and buffer sides alike, is therefore in reset at the same
edges, from the first CLK_LL edge after the rise through the edge at which
the reset falls. The CLK_PB logic is in reset from the first CLK_PB edge
after the rise through the same falling edge.
A warning that falls before the next CLK_LL edge is held until that edge,
because a stretched CLK_LL cycle is longer than the warning of a two-cycle
pulse.

For a CLK_TP reset, transport send loads the abort word in the cycle in
which ``tp_reset_warn`` is high, so it is on the port in the first cycle of
``tp_reset``. For a CLK_PB or CLK_LL reset it loads the abort word in the
first cycle of ``buffer_flush``, and the word is on the port in the
second. Transport receive discards the words on the
``tp_rx`` pins from two cycles before ``tp_rx_credit_reset`` rises through
its last high cycle, and returns the first credit in the third cycle in
which ``tp_rx_credit_reset`` is low. Transport send ignores the credits on
the ``tp_tx`` pins from two cycles before ``tp_tx_credit_reset`` rises to
two cycles before its last high cycle.

While a domain is in reset, every interface into it holds its transfer
qualifiers inactive, and its neighbours see that state as a timed level.
Each split buffer and queue has one flush rule: a reset of either side
clears both sides' pointers, descriptors and counts together.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - CLK_TP
     - Words in transport receive and send are lost. An upstream packet
       that was open is ended with an abort word in the first cycle of the
       reset. The decapsulator abandons the packet and DPP in progress, and
       the writes already in its write register still happen. Both credit
       reset outputs stay high until the reset ends. The router clears its
       counts, and the adapter reloads its count of credits issued with the
       entries committed and dropped, so it then returns credits only for
       entries that are free and the rest as they are released. Buffers,
       queues and the hub link are untouched.
   * - CLK_PB
     - Both buffers and both queues in both directions are flushed, the
       decapsulator and encapsulator restart, an open upstream packet is
       aborted, and credit exchange restarts as for a CLK_TP reset.
       Unacknowledged header state is lost, so the link-state engine takes
       the hub link to Rx.Detect and reports the change upstream. The
       configuration unit drops the requests in progress and their
       replies, and its registers and counters keep their values.
   * - CLK_LL
     - The link-state engine returns to Rx.Detect, the configuration
       registers take their reset values, both buffers and queues are
       flushed, and credit exchange restarts.

After a reset ends, every port serves a transfer in the first cycle: the
hub ports and sideband in the first CLK_LL cycle, and the transport ports
once credits are returned.

Credits and queue depths
------------------------

Credits are counted by class so that one class can never overrun another
class's storage. Counting them as packets of a common size fails: five
512-byte DPPs would take 15 of 16 packet credits yet need five of four
slots.

For each class, transport receive keeps a count of credits issued. The
buffers count entries committed and released, and the decapsulator counts
packets dropped. A credit is returned while issued less released less
dropped is below the capacity. That difference covers the credits the
router holds, the packets on their way in, and the entries in use, so the
router can never send into a full buffer. When credit exchange restarts,
issued is loaded with committed plus dropped.

The data slots are used in order and released in order, so a slot is the
DPH's number modulo four. A downstream slot is held from the DPP's first
segment until the hub's LGOOD of its header has come and its payload has
been sent, because a replayed DPH is followed by its payload again. At the
hub's rate a slot is read for 66 CLK_LL cycles, and the router refills a
freed slot in about 34 CLK_LL cycles plus the credit round trip, so two
slots already keep the hub busy and four leave room for the round trip and
for the LGOOD turnaround.

The 32 header entries of each direction are fixed by the memories. In the
DPP workload one header is sent every 66 CLK_LL cycles, so header credits
never limit it. A stream of headers alone is limited by the hub's rate of
one header per CLK_LL cycle, which the decapsulator matches.

The control queues hold four entries of configuration requests and
link-state changes. The configuration unit serves one request in a few
CLK_LL cycles, so four entries cover the round trip of a control credit
through the router.

Scan
----

Every flop but the stages of the reset synchronizers is a scan flop
(SDFHx1, which has only QN, so every link inverts). After placement the
flops are stitched into 16 chains between ``scan_in`` and ``scan_out``,
whose pins are at the middle of the south edge. A chain never leaves one of
the four root branches (the free-running and gated CLK_TP branches, CLK_PB
and CLK_LL), so no lockup latch is needed. Each branch gets chains in
proportion to its flops, and its flops are cut by location into chains of
equal length. An AND with ``scan_en`` at each end of a chain holds both
ends constant in functional mode.

Once the clock trees are built, the flops of each chain are ordered again,
depth first through the tree and nearest subtree first, so that
neighbours in a chain share a leaf buffer wherever the chain holds more
than one flop of that leaf. A link between two leaves can need a hold
buffer at FF, and a link within one leaf does not. The chains keep
their flops, lengths and ports. The tree stage lists them in their final
order for the scan shift simulation.

Floorplan
---------

The core is sized from the synthesized area at 54% utilization, and the
aspect of 1.6 to 1 applies to the core. At ``BUFFER_LANES`` = 16, the
synthesis that fixed the outline gave 6,962 um2 of cells, and the 16
macros take 3,064 um2 (eight 128x64 macros of 8.36 by 33.6 um and eight
32x46 macros of 6.08 by 16.8 um), so the core needs 18,567 um2. Its height
is rounded to a 2.16 um grid and its width is 1.6 times the height, which
gives a core of 172.80 by 108.00 um. The grid is the least common multiple
of the 0.054 um site, the 0.27 um row and the 0.048 um M4 pitch, so that
the macros' M4 pins land on tracks. Run R12 synthesized 6,898 um2 of
cells, which rounds to the same core at 53.4% utilization.

The die adds one grid step, 2.16 um, on every side and is 177.12 by 112.32
um, an aspect of 1.58 to 1. One step is the smallest margin that keeps the
core corner, and with it the rows, sites and tracks, on the grid. The
margin needs to hold nothing else. The power grid has no ring, because its
M7 straps are the supply pins, and the signal pins lie on the die edge,
0.084 um deep and at least 2.16 um from a corner.

.. list-table:: Synthesized area by unit
   :header-rows: 1

   * - Unit
     - Clock
     - Area (um2)
   * - Decapsulator
     - CLK_PB
     - 1,990
   * - Encapsulator
     - CLK_PB
     - 1,540
   * - Configuration
     - CLK_LL
     - 1,187
   * - Hub transmit
     - CLK_LL
     - 613
   * - Transport receive
     - CLK_TP
     - 453
   * - Hub receive
     - CLK_LL
     - 402
   * - Buffer and queue control
     - split
     - 572
   * - Transport send
     - CLK_TP
     - 105
   * - Link-state engine
     - CLK_LL
     - 72

Every macro pin is on the west edge on M4, and a macro obstructs M1 to M4,
so only M5 crosses a macro north to south and only M6 east to west. The
macros therefore stand in two rows against the core edges and never as a
wall across the core. The downstream macros (written on CLK_PB, read on
CLK_LL) are in one row against the north edge and the upstream macros in
one row against the south edge. Each row has four 128x64 macros in pair
order and two columns of two stacked 32x46 macros, all in R0 with their
pins to the west, and each column keeps a 10.8 um channel of rows on its
west side for pin escape, the macro interface registers and hold buffers.
The south row leaves a 21.6 um gap at the middle of the edge for the
clock unit and the south pins.

Each row is 33.6 um tall, so the middle 38.6 um (38% of the core height)
is free of macros across the whole width and carries most of the logic
and the east to west routing. Over a macro row, 33.6 um gives 525 M6
tracks at the 64 nm pitch. The M6 power straps (two of 0.288 um every
5.4 um) take about 15% of them, which leaves about 445 tracks per row for
nets that cross the row east to west. Global routing of the placed block
uses 25% of the M6 resource with no overflow on any layer.

The transport ports are on the west edge (receive in the north half, send
in the south half), the hub ports on the east edge (downstream in the
north half, upstream in the south half, the sideband between them), and
the clock, divider sync, reset and scan pins at the middle of the south
edge. Pins are placed by query into these sections, and the timing-driven
placer then puts each unit near its pins and macros: the decapsulator in
the north part of the middle band beside the downstream row, the
encapsulator in the south part, and the CLK_LL units toward the east
edge. No region is fenced, because the placed density of 57% leaves room
and the crossings between units need the freedom.

Spare cells
~~~~~~~~~~~

From release 1.2 the block carries spare cells in the base layers, so that
a fix found after the base masks are made changes metal and vias only. The
spare stage (``flow/spares.tcl``) runs after the chains are stitched and
before the clock trees, and ``make check-spares`` holds its result to this
section.

Mix. Release 1.1's idle fix synthesised to two scan flops (SDFHx1) and 14
gates: four INVx1, two BUFx2, two AND4x1, and one each of NAND2x1, NOR3x1,
OR3x1, AO21x1, AOI211x1 and XNOR2x2. A late fix of a control block mends a
comparison, a mux select or an enable, which needs inverters, NAND2 and
NOR2, the AND-OR and OR-AND forms with two and three inputs, an XOR and a
buffer. The kit has no MUX2 cell: AO22 with an inverter on the select is
the mux. A cluster holds these kinds, all RVT (the block's logic Vt, which
keeps the SLVT share and the leakage where they are), at the smallest
drive of the block's allowed cells:

.. list-table:: Spare cluster
   :header-rows: 1

   * - Kind
     - Count
     - Tie
   * - SDFHx1 (the chains' scan flop)
     - 2
     - low (D, SI, SE, CLK)
   * - INVx1
     - 4
     - low
   * - BUFx2
     - 1
     - low
   * - NAND2x1, NAND3x1
     - 2, 1
     - low
   * - NOR2x1, NOR3x1
     - 2, 1
     - high
   * - AO21x1, AOI21x1, AOI22x1, OAI22x1
     - 1 each
     - high
   * - OA21x2, OAI21x1, AO22x1, OA22x2
     - 1 each
     - low
   * - XOR2x2, XNOR2x2
     - 1 each
     - high
   * - TIELOx1, TIEHIx1
     - 1 each
     - drive the cluster

That is 23 spare cells and two tie cells, 3.05 um2, a cluster. Mapped by
ABC onto these kinds alone, release 1.1's fix takes two SDFHx1, three
INVx1, three NAND2x1, four NOR2x1, two NAND3x1, two NOR3x1, one AO21x1 and
one OA21x2 (run R30), so it draws on two clusters.

Reach. The figures are the kit's Liberty at 20 ps input slew and the
flow's wire RC (0.15 to 0.18 fF/um on M2 to M4, ``flow/timing.tcl``):

* A new flop joins a CLK_TP leaf. Its branch of d um and its clock pin
  add 0.17 d fF and 0.45 fF (SS) to the leaf, so every sink of that leaf
  moves later. Behind the smallest tree buffer, BUFx4 in SLVT, that is
  0.185 d + 0.49 ps at SS (1.09 ps/fF) and 0.091 d + 0.28 ps at FF
  (0.54 ps/fF). Paths launched from the leaf have 4.0 ps of setup at SS
  at worst, which allows 19.0 um, and paths captured on it have 3.2 ps of
  hold at FF, which allows 32 um. The reach is 19 um.
* A spare gate at 19 um from the logic that it mends puts two wires of
  19 um into the path. An x1 RVT gate takes 6.4 ps/fF at SS (INVx1,
  NAND2x1, AO21x1), 1.09 ps/um of wire, so the wires cost about 41 ps and
  the gate 20 to 33 ps: 61 to 74 ps, about 8% of the CLK_TP period. A
  path with that slack takes a spare at full reach, and a fix of several
  levels pays this for each level that it draws from a farther cluster.
  A path as near its limit as the block's worst (4 ps) takes none; a fix
  there needs a stronger cell, which a metal-only change cannot give.

Clusters. Centres stand on a checkerboard of 15.12 um, the corners of
15.12 um squares whose index sum is even, so that every point lies within
15.12 um (Manhattan) of a centre, and a cluster's own spread, about 2 um
and at most 6 um, stays inside the reach. A centre that falls in a macro,
its halo or its channel moves to the nearest free site, unless another
centre stands within half the pitch of it. Every point of the core
outside the macros and channels, sampled every 2.16 um, that no centre
reaches then gets the centre within the pitch of it that reaches the most
such points. The control units get one cluster more at the middle of
their registers: the clock unit, with its free-running CLK_TP leaves, the
link-state engine, the configuration unit, and the pointers and flags
that run the retry of each header buffer. On release 1.3's placed block
this gives 57 clusters, 1,425 cells and 174 um2, 2.5% of the standard-cell
area at placement (the run records give each run's figures). The usual range for
a block of this size is 1 to 3%. This block sits high in it because the
macro rows cut the core into a middle band and row ends, which need more
clusters for the same reach than an open core.

Keep-outs. No spare stands in a macro's halo, in the 10.8 um pin channel
west of a macro column, or on the sites under an M5 strap (with one site
on each side), where the via stacks from the rails reach M5. The channels
therefore get no spare of their own: their interface registers and hold
buffers are served from the channel's mouth, up to about 35 um away at
the far end of a macro row.

Sites. Each cell takes the free run of sites nearest its cluster's centre,
flops first, in its row's orientation; no placed cell moves.

Connections. Each cluster has one TIELOx1 and one TIEHIx1. Each kind's
inputs go to the tie at which the kit's typical Liberty gives the lower
leakage with all inputs alike, except the flops, inverters, AO22 and
OA22, which stay on the low tie so that the two ties carry like loads
(they leak 107, 4, 9 and 12 pW more so). The tie cells have no
capacitance limit in the kit's Liberty, so a tie net's load, its pins and
a spanning tree's wire over them, is held under 75% of 46.08 fF, the limit
of the kit's x1 gates, and the stage stops otherwise. Outputs stay open.
Cells are named ``spare_NN_KIND_n``, the ties ``spare_NN_tielo`` and
``spare_NN_tiehi``, their nets ``spare_NN_lo`` and ``spare_NN_hi``. Every
spare is fixed. Gates, ties and tie nets are marked do-not-touch, so that
buffering, sizing and repair leave them alone. Flops are not marked,
since the tree builder stops at a marked flop; with clock, data and scan
pins on a tie, nothing times them or repairs them. The spares are out of
the chains (the stage runs after stitching and their scan inputs are
tied), out of the clock trees (their clocks are tied) and out of the
fillers' sites (which fill only free sites). SDFHx1 has no reset, so a
flop taken into use that needs one gets it from spare gates.

Taking a spare into use: disconnect its inputs from the tie nets, connect
them and its output to the fix's nets, and route the changed nets; a flop
takes a CLK_TP leaf on its clock pin and joins a chain by its SI and SE
pins. The integration notes give the procedure.

Power
-----

The grid has M1 and M2 rails under the rows, a mesh of M5 straps (0.12 um
every 5.4 um) and M6 straps (0.288 um every 5.4 um), and M7 straps
(0.544 um every 10.8 um) that are the block's supply pins. Each macro
joins the grid from its M4 supply pins to the M5 straps that cross it.
Routing, signal and supply, stays on M1 to M7.

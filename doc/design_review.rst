Design review
=============

Each row is a fault in the architecture of Bantayan-U3A, shown by a
concrete failing case, with its severity, the fix that the specification
now carries and the test or run that covers it. Rows 1 to 12 were found
in the plan before design work began, rows A to E in later changes to the
architecture, rows M1 to M5 by the header retry models, rows F to K in
the closure of the routed block, rows L and N in the review of the
idle change of release 1.1, rows S1 to S12 in the review of the spare
cells of release 1.2, which worked cases through the specification's
section Spare cells and the first spare database of the placed block, and
rows T1 to T10 in the review of release 1.3's changes to the resets,
power management, control packets, detection and idle power.

Testbench runs are named by their ``+test`` argument, and "passing" means
that the run passed in sign-off's bench: rows up to S12 on the RTL of
release 1.0, which holds ``6f0d4cc``, ``3d7960c`` and ``784f60b`` (runs R19
and R21), and rows T1 to T10 on the RTL of release 1.3 (run R34). A cover
marked "not run yet" exists only as a requirement of the specification at
this point.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 34 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Macro clock pins placed 40 ps late raise the hold requirement at
       every macro input. At FF a fast launch of about 40 ps against 55 ps
       of derated hold, 8 ps of uncertainty and the offset misses by about
       63 ps, about five hold buffers on each of 1,100 to 2,000 macro
       inputs.
     - high
     - Macro clock pins are placed 34 ps early against the common latency
       at SS, the most that the 80 ps skew budget allows once the trunks'
       settling step and the extracted layout are allowed for.
     - Clock tree run R05 (macro pins 20 ps early on average); runs R08
       to R10 and R12 on the routed block (R12: 14 ps early at SS on
       average, the north groups late, 323 hold buffers at macro inputs);
       tree stage run R13; routed run R16 (36.8 ps ahead of the crossing
       registers at SS with extraction, 63.1 ps of spread; 262.5 hold
       buffers at macro inputs against R12's 323, so the skew budget now
       limits the lead and the row stays closed with that reason)
   * - 2
     - Columns of one 128x64 over one 32x46 macro (50.4 um) fill 101 of
       102 um of core height. No row crosses the macro band, and only M6
       runs east to west over macros, with about 500 to 940 nets per cut
       against about 515 usable tracks. A synthesis 5% under the estimate
       no longer fits.
     - high
     - Macros stand in two rows against the north and south edges, with
       the 32x46 macros stacked two per column, a macro-free middle third,
       10 um of rows west of each column, write masks tied in the wrappers
       and an M6 track count in the floorplan derivation.
     - Placement run (global-route overflow and congestion), floorplan
       check script; both pass in run R03 (no overflow)
   * - 3
     - A CLK_LL region sized as a third of the core holds about 950 um2 of
       cells at the block density, and its units need about 1,600 um2.
     - medium
     - Each region is sized from the synthesized area of its units after
       the first synthesis.
     - Placement run R03 (every region placed, 57% utilization)
   * - 4
     - An 8-lane downstream path drains 16.5 words while a 33-word segment
       arrives in 33 CLK_TP cycles, so about 17 words of every granted
       packet have no place. Credits limit the packets in flight, not
       their rate.
     - high
     - The downstream path is 128 bits wide at every ``BUFFER_LANES``
       setting.
     - ``bursts``, passing
   * - 5
     - At 8 lanes with transport framing on the narrow path, a 1,024-byte
       DPP takes 134 to 136 CLK_PB cycles against 132, and the hub side
       falls to 34.9 to 35.5 Gbps.
     - high
     - ``BUFFER_LANES`` narrows only the upstream payload path. Framing and
       headers are built at 128 bits, so the 1,028 bytes of a DPP and its
       CRC take 128.5 cycles.
     - ``workload`` (``hub_up_gbps``, ``hub_dn_gbps`` both 36.00), passing
   * - 6
     - Credits counted as 260-byte packets overrun the slots: five 512-byte
       DPPs use 15 of 16 credits but need five of four slots. Untyped
       credits also let configuration and link-state packets overfill
       their queue.
     - high
     - Credits are kept by class. A header credit is one header entry, a
       data credit one slot for a whole DPP and a control credit one
       control queue entry, and each queue is sized for the credit round
       trip.
     - ``short_dpps``, ``config``, passing
   * - 7
     - After a transport reset alone the router keeps credits that the
       adapter no longer counts, so upstream stops and downstream is
       over-credited, and a cut upstream packet is never ended.
     - high
     - Credit reset outputs in both directions, initial credits issued
       again after release, and an abort mark on a cut upstream packet.
     - ``reset_tp``, passing
   * - 8
     - A reset on one side of a split buffer clears only that side. After
       a CLK_LL reset the encapsulator sends 26 stale headers, and after a
       CLK_PB reset the headers awaiting LGOOD are lost while the link
       stays in U0.
     - high
     - A reset on either side flushes both sides of every split buffer. A
       CLK_PB or CLK_LL reset alone restarts credit exchange and takes the
       link to Rx.Detect.
     - ``reset_pb``, ``reset_ll``, passing
   * - 9
     - Stage 2 of the LGOOD path bypasses only the sequence number. A good
       header right behind a bad one is judged against a stale LBAD flag,
       taken as a sequence error, and a replay becomes a Recovery.
     - high
     - Stage 2 judges each header against the whole receive state as
       stage 3 will leave it. Headers after an LBAD are dropped until the
       LRTY, and an LRTY taken in the same cycle as a header applies before
       it.
     - Pipeline model, run and passing, and failing with the stale bypass
       planted; ``header_errors``, passing
   * - 10
     - A ``div_sync`` that arrives after the divided domains leave reset is
       ignored. CLK_LL stays one to three CLK_TP periods off the hub's
       divider, and three of the four phases break the hub interface
       budgets.
     - medium
     - CLK_PB and CLK_LL stay in reset until the divider has taken a
       ``div_sync``. A later one that disagrees realigns the divider by
       suppressing gate pulses, never shortening a cycle, and sets a sticky
       status bit.
     - ``div_sync``, passing; four-state simulation, passing (R08, R09,
       R10, R12)
   * - 11
     - In idle the 16 macro clock pins on CLK_LL keep toggling. At
       16 x 2 x 1.345 pJ x 281.25 MHz, about 12 mW, idle power is about a
       quarter of the workload's.
     - high
     - The CLK_LL macro clock pins sit behind one gate per buffer, which is
       off in idle.
     - Idle power script on ``idle`` and ``workload`` activity at TT on the
       routed block: 7.8% of the workload's power on R12's layout once every
       net of the netlist is dumped (the earlier 5.0% left out the
       synthesized nets and overstated the workload); 7.8% on R16's
       layout (3.944 against 50.665 mW); judged on the cells alone, as the
       specification bounds them, 14.8% on R34's layout (1.833 against
       12.400 mW)
   * - 12
     - Trees built to the separate insertion limits of 350 and 420 ps put
       CLK_TP and CLK_PB crossing registers 70 ps apart, which leaves
       10 ps of the 80 ps skew budget for spread.
     - medium
     - All three trees are built to one common latency of at most 350 ps
       at crossing registers and macro pins. The 420 ps limit is a ceiling
       only.
     - Clock tree run R05 (common latency near 290 ps, 78.3 ps of spread
       before routing); skew script on the routed block, runs R08 (61.4 ps
       at SS, 57.5 ps at TT, 57.7 ps at FF), R09 (63.2, 58.9 and
       59.0 ps), R10 and R12 (53.6, 54.1 and 58.9 ps)
   * - A
     - A CLK_TP reset issued the full initial credits again while header
       entries, slots and queue entries were still occupied, so the router
       could send into them.
     - high
     - While ``credit_restart`` is high, each class's issued counter is
       loaded with its committed and dropped counts, so credits are
       returned only for free entries and the rest as they are released.
     - ``reset_tp``, ``reset_pb``, ``reset_ll``, passing
   * - B
     - Resets asserted asynchronously drove synchronous logic in domains
       that keep running, so the assertion could arrive near a clock edge
       and parts of a domain could enter reset a cycle apart.
     - high
     - Each reset synchronizer is followed by two plain flops on the
       free-running CLK_TP, so a reset both rises and falls at a CLK_TP
       edge.
     - ``reset_tp``, ``reset_pb``, ``reset_ll``, passing
   * - C
     - A converter that started every transport packet in a new 128-bit
       word gave a 3-word header packet two 128-bit words, four CLK_TP
       cycles of capacity for three of arrival, so back-to-back header
       packets overran it.
     - high
     - The converter packs lanes without gaps. A 128-bit word can carry
       the end of one packet in lane 0 and the start of the next in lane 1,
       and the decapsulator parses both in one cycle.
     - ``bursts``, ``short_dpps``, passing
   * - D
     - No rule said what follows a replayed DPH or when its slot is
       released, so a replay could go out without its payload or read a
       slot that had been reused.
     - medium
     - A replayed DPH is followed by its whole payload again, and its slot
       is held until the LGOOD of its header (release point as in M1).
     - Message model, run and passing; ``header_errors``, passing
   * - E
     - The flag that the divider has taken a ``div_sync`` had no workable
       clear. Cleared by any reset, it held a domain reset alone until a
       ``div_sync`` that the hub need not send again. Never cleared, it let
       a divider with a random phase after scan run traffic.
     - medium
     - The flag is cleared only while all three reset synchronizers
       assert, one ``div_sync`` is needed after that, and a later reset of
       a single domain needs none.
     - ``div_sync``, ``reset_pb``, ``reset_ll``, passing
   * - M1
     - The LGOOD of a DPH returns within 5 cycles, while its payload takes
       up to 65 more words. Released by that LGOOD, the slot is free while
       it is still being read, and the next DPP can overwrite it.
     - high
     - A slot is released at the later of the LGOOD of its header and the
       last payload word of its latest sending.
     - Message model, run and passing; ``workload``, ``header_errors`` not
       run yet
   * - M2
     - An LRTY taken between a dropped DPH and its payload words ends the
       wait, so the payload words arrive with no header and are a link
       error.
     - medium
     - Payload words take the decision made for their header. An LRTY
       applies only to headers taken in its cycle or later.
     - Message model, run and passing; ``header_errors``, passing
   * - M3
     - An LBAD lost in a recovery leaves the receiver waiting for an LRTY
       that never comes. It drops every header sent after the entry into
       U0, and the link stops.
     - high
     - Each entry into U0 clears the receiver's waiting flag and the
       transmitter's pending LRTY.
     - Message model, run and passing; ``header_errors``, passing
   * - M4
     - An LCRD lost in a recovery puts the LCRD index out of turn after
       the entry into U0, which is a link error.
     - medium
     - Both sides restart the LCRD index at 0 on each entry into U0.
     - Message model, run and passing; ``header_errors``, passing
   * - M5
     - ``hub_up_ready`` computed from the slots already taken lets a DPH
       in while the DPHs ahead of it in stages 1 and 2 hold the last
       slots. The third of three back-to-back short DPPs finds no slot.
     - high
     - A DPH counts as holding a slot from the cycle after it is taken,
       and ``hub_up_ready`` is computed from registers only.
     - Pipeline model, run and passing; ``short_dpps``, passing
   * - F
     - Five of 30 mutants survive the bench, one more than the 26 that
       the specification asks for. One of them (the transport receiver's
       lane register reloaded at every edge) breaks the reply that follows
       a U2 exit just after a configuration read, a sequence that no run
       made, since the exit timing was not specified.
     - medium
     - The exit timing of U1 and U2 is specified for every cause in
       cycles of CLK_LL, and the bench checks it at every exit, with a U2
       exit after a configuration read while headers arrive. Four
       survivors are left with their arguments in run R16's record.
     - Mutation check, 26 of 30 (19 of 20 in control), ``power`` passing
   * - G
     - Counter 20 counts a burst of four one-word malformed packets in one
       CLK_LL cycle as none, and 1,000 as four or none. The decapsulator's
       event counter is two bits wide and wraps before the configuration
       unit samples it.
     - low
     - The event counter is four bits wide and its sum per CLK_PB cycle
       three bits, so a CLK_LL cycle adds at most 14 and never wraps.
     - ``crc_errors`` (twelve malformed packets back to back), passing
   * - H
     - The bench's hub model expects 37 first-time and 7 repeated headers
       where the adapter counts 34 and 10, after a Recovery with headers
       queued behind a stalled hub port.
     - low
     - The model counts a header numbered ahead of a stalled port before
       Recovery as sent again, as the interface now states.
     - ``header_errors`` (Recovery with queued headers), passing
   * - I
     - The tree stage repaired hold at FF on placement parasitics with
       20 ps beyond the constraint, because placement read hold about
       19 ps better than extraction. In R12 that took 4,744 hold buffers,
       about 9% of the cells, 4,057 of them on scan chain links between
       two clock leaves.
     - medium
     - Layer RC is fitted to the extraction of R12's layout, hold is
       repaired on global-route parasitics with a 12 ps margin measured
       on that layout, and each chain is ordered along the built tree so
       that neighbours share a leaf.
     - Runs R13 and R14 (tree stage and global route); run R16
       (961 hold buffers against R12's 4,912; FF hold with sign-off's
       extraction +2.6 ps before the ECO, which added no hold buffer)
   * - J
     - Macro clock pins meant to arrive 40 ps early arrived 14 ps early in
       R12. The four north groups stayed late behind three trunk buffers,
       an RVT gate and a BUFx4 on a 25 fF pin, and the settling step can
       only add delay.
     - low
     - Stronger pin buffers, SLVT macro gates and an 80 um trunk pitch,
       with the lead set to 34 ps at SS, the most that the 80 ps skew
       budget allows with the extracted margin (row 1).
     - Run R13 (tree stage); run R16 (36.8 ps ahead at
       SS on the extracted layout, 63.1 ps of spread)
   * - K
     - An ECO that adds one cell rerouted every net of the routed block,
       about an hour a try, and stopped twice on DRT-1231 at scan enable
       pins far from any changed cell (R11).
     - medium
     - The ECO routes only the nets that its edits left without wire, in
       a scratch copy with all other nets held, and copies the wires back.
       The router's checker then runs around those nets, and the nets at
       each spacing marker are routed again, since the router keeps no
       corner spacing to held wires.
     - Run R15 (one hold buffer routed in 1 min 44 s, DRC, routing and
       LVS clean); run R16 (16 nets routed in 228 s, three corner spacing
       markers at sign-off); runs R17 and R18 (three routes, no marker)
   * - L
     - After a short packet from the router in emulated U2 with CONTROL bit
       4 set, ``wake`` falls once transport receive has handed the words
       on, while ``idle_req`` was decoded from ``quiet`` sampled before the
       packet arrived. The gates close about two CLK_TP cycles later on
       that stale request. A transport receive busy flag that falls one
       cycle earlier cuts the reply of a configuration read in two
       (``idle`` run on the release 1.0 RTL with that change: upstream
       word outside a packet).
     - high
     - The clock unit takes ``idle_req`` only after two CLK_LL edges have
       passed since ``wake`` fell, with a 2-bit counter on the
       free-running CLK_TP branch (release 1.1, patch in ``eco/``). The
       specification, section Idle, gives the rule: the first edge that
       the gates can hold back is the 8th to 11th CLK_TP edge after
       ``wake`` falls.
     - ``idle`` run with the configuration read sweep, failing on the
       release RTL with the busy flag change and passing with it on the
       release 1.1 RTL; run R23, and on release 1.1's netlist in run R27;
       made from spare cells by metal and vias on release 1.2's layout in
       release 1.2.1, run R33 (gate-level runs and equivalence passed)
   * - N
     - A configuration read that arrives in idle wakes the clocks, but
       between the control queue and the reply queue the request is in
       no term of ``quiet``. The gates close again with the request inside
       the configuration unit, and the reply leaves 8 to 14 CLK_TP cycles
       later than from a running adapter (``idle`` run on the release RTL:
       reply 51 cycles after its request in phase 2, against 43 running).
     - medium
     - The configuration unit drives ``busy`` while it holds a request,
       a reply or a link-state report, and ``busy`` joins ``wake``
       (release 1.1). Interface, section Requests, bounds the reply in
       idle to three CLK_TP cycles and one CLK_LL cycle after a running
       adapter's.
     - ``idle`` run (reply latency equal to the running adapter's at every
       phase); run R23, and on release 1.1's netlist in run R27
   * - S1
     - The spare flops' clock pins are on their clusters' low ties, so 110
       register clock pins have no clock. ``check_setup -no_clock``, as
       the placement stage runs it, passes on the stitched database and
       fails on the spare database with "110 unclocked register/latch
       pins".
     - high
     - The flops stay tied: a spare flop that nothing reads and whose
       clock is a constant has no timing to check, and the placement
       stage runs ``check_setup`` before the spares exist. Sign-off's
       ``constrained`` check judges them. Were it to fail, the flops would
       go on a gated CLK_TP branch.
     - ``make early`` on the spare database (``constrained`` 19 of 19,
       in CI); ``constrained``, ``structure`` and ``equiv`` on the routed
       block of runs R28, R29 and R31
   * - S2
     - The clock unit's cluster stood at the middle of all its named
       cells, which include the root multiplexer at the south edge, and
       so 13.4 um from ``clock_unit.idle_next_reg``. Release 1.1's fix
       then needed spares 13 to 16 um away, with both buffers in reach
       used.
     - medium
     - Each control unit's cluster stands at the middle of the unit's
       registers (about 3 um from ``idle_next_reg``).
     - ``make check-spares`` (``spare_fix_reach``, ``spare_control``);
       runs R28 and R31
   * - S3
     - The reach check passed by 0.12 um (16.88 against 17 um), with a
       covering radius of exactly the pitch and cluster spreads up to
       5.8 um, so a small change of placement would fail CI. The flop
       reach also left out the flop's own clock pin.
     - medium
     - The reach is derived again with the clock pin counted, setup at
       SS and hold at FF: 19.0 and 32 um, so 19 um binds, and the pitch
       of 15.12 um leaves 3.9 um for a cluster's spread.
     - ``make check-spares`` (``spare_reach``) in CI and on the final
       layouts of runs R29 and R31 (16.88 um)
   * - S4
     - The reach is priced for one gate, but release 1.1's fix maps onto
       about 20 spare gates in four levels, drawn from two clusters 28 um
       apart, so the fix's own path pays about 30 ps for each level that
       crosses between them.
     - medium
     - The specification states the cost for each level. The trial is
       release 1.1's fix as a metal-only ECO on release 1.2's spares.
     - Run R30: ABC mapped the fix to 16 spare gates, ten from the clock
       unit's cluster within 4.6 um of ``idle_next_reg`` and six from a
       cluster 16 to 19 um away; setup +11.4 ps at SS and hold +2.1 ps at
       FF, as before the fix
   * - S5
     - The tie cells carry no capacitance limit in the kit's Liberty, and
       the spare stage's pattern ran on into another cell's limit of
       46.08 fF.
     - low
     - The bound is the project's own, 75% of 46.08 fF (the x1 gates'
       limit), over a tie net's pins and a spanning tree's wire.
     - ``flow/spares.tcl`` stops above it (run R28: largest load 55%
       of 46.08 fF)
   * - S6
     - The tie rule turned off the series stacks, but the kit's typical
       leakage states favour the opposite tie for the AND-OR and OR-AND
       gates (AOI21x1 126.0 against 51.6 pW).
     - low
     - Each kind's inputs go to the tie of its lower leakage, but for
       the flops, inverters, AO22 and OA22, which stay low to balance the
       ties.
     - ``make check-spares`` (``spare_ties``); idle power in run R31 (7.8%)
   * - S7
     - Leakage and drop: 55 clusters leak about 0.14 uW at TT against the
       3.944 mW of idle, and draw about 2 ppm of the block's current.
     - none
     - None needed.
     - ``make idle-power`` and sign-off ``ir`` in run R31 (7.8%, 1.24%)
   * - S8
     - A spare flop's state is unknown in the four-state and scan-shift
       simulations and random in sign-off's gate-level starts. Its clock is
       constant, its output is open and the gates' inputs are tied, so
       nothing reaches a register or an output. The four-state simulation
       reads the RTL, which has no spares.
     - none
     - None needed.
     - sign-off ``gatesim`` and ``make scan-shift`` in run R31
   * - S9
     - The final netlist holds 110 flops that nothing reads and that the
       synthesized netlist lacks, and 110 tie nets with up to 34 loads
       each.
     - low
     - None beforehand. Sign-off's help says that spares need no entry.
     - sign-off ``structure``, ``equiv`` and ``electrical`` in runs R28 and R31
   * - S10
     - Three clusters stand in the 8.5 um strip of the south gap beside
       the clock root and the south pins, which raises its density from
       52.7% to 55.8%, and the free row area near the worst setup endpoint
       (``up_header_buffer.empty``) falls from 50% to 46%.
     - low
     - None beforehand.
     - Overflow, hold buffers and setup at SS in runs R28 and R31 (43
       overflows, 963 hold buffers, +11.5 ps)
   * - S11
     - A metal-only fix cannot remove a cell, so the cells that it leaves
       without a load keep floating inputs.
     - low
     - The integration notes tie their inputs to the nearest cluster's
       ties and mark them as spares, and ``flow/eco_metal.tcl`` does so.
     - Run R30 (four cells retired, their inputs on spare_00's ties)
   * - S12
     - The spares must stay fixed, tied and marked through the tree,
       repair, routing and ECO stages, whose legalization locks and
       restores cells.
     - none
     - None needed.
     - ``make check-spares`` on the final layout (``check-spares-final``)
       in run R31
   * - T1
     - Two realignments in an unbroken stream that begins while the
       adapter is idle: the stage holds three words after the clocks
       restart and three more after each realignment, nine in all, so a
       word is overwritten.
     - medium
     - The specification limits the words that realignments and a
       restart leave in the stage, less one for each CLK_TP cycle without
       a word, not the realignments per stream (Specification, Divider
       synchronization).
     - None; the bench does not measure the count (Known limitations)
   * - T2
     - Judged on the cells alone, run R19's breakdown gives 1.881 against
       12.286 mW, 15.3% against the limit of 15%.
     - medium
     - The port word registers of transport receive load only with
       ``tp_rx_valid``, behind a register-bank clock gate; the share is
       measured on the cells.
     - ``make idle-power``, run R34
   * - T3
     - ``tp_rx_valid`` now enables a clock gate whose clock arrives
       earlier than the port registers', so its check is not the port
       register's.
     - low
     - Integration notes, Port budgets, say so.
     - Sign-off ``slack`` and ``constrained``, run R34
   * - T4
     - ``hub_up_ready`` is a register reset at the first CLK_LL edge of a
       reset, so a word handed over at that edge is taken into logic that
       is being reset.
     - low
     - Interface, Reset and first cycles: such a word is dropped.
     - ``reset_pb`` and ``reset_ll`` (the three outputs inactive after
       that edge), passing
   * - T5
     - A U0 left for Rx.Detect or SS.Disabled in its first two cycles
       carries no advertisement, against "every U0 carries one".
     - low
     - Interface, Header retry, limits the statement to a U0 left for
       Recovery, U1, U2 or U3.
     - Documents only
   * - T6
     - LPMA is on the pins in the first cycle that shows U3.
     - low
     - Interface, Power management: the hub takes it as a command of the
       U0 that has ended.
     - ``power``, passing
   * - T7
     - A link error in the first cycle of U0 is ignored by one sentence
       and held by the next.
     - low
     - A link error in the second cycle, or a CONTROL bit 3 write in the
       first two, is held.
     - ``header_errors`` and ``power``, passing
   * - T8
     - CLK_PB logic sees ``pb_reset`` at a CLK_PB edge before the first
       CLK_LL edge after the rise.
     - low
     - Specification, Resets, gives the CLK_PB interval from the first
       CLK_PB edge after the rise.
     - Documents only
   * - T9
     - A router packet that arrives at the edge at which LGO_U3 is decided
       stays in the adapter through U3, against "nothing is left in the
       buffers".
     - low
     - Both statements name the exception (Known limitations).
     - Documents only
   * - T10
     - "Recovery lasts exactly RECOVERY_TIME cycles" against Timers, where
       0 acts as 1.
     - low
     - Interface, Leaving U1 and U2, adds the rule.
     - ``power`` (RECOVERY_TIME 0 and 1), passing

Known limitations
=================

These are weaknesses of the design, its testbench and its flow that are
known and not mended. None of them fails a check of the signed-off pass.
Each names the run or test where it was seen.

Design
------

Releases 1.0.1 and 1.2 can close the clock gates briefly on a stale idle
request after a short packet from the router, and answer a configuration
read that arrives in idle 8 to 14 CLK_TP cycles late (design review, rows
L and N). Release 1.1 mends both as an ECO on release 1.0.1 and release
1.2.1 as a metal-only ECO on release 1.2, with the patches in ``eco/``.
From release 1.3 the RTL carries the fix. The ECO scripts of release 1.1
build at commit ``1f549da`` and those of release 1.2.1 at ``5a6f86b``;
their limitations are in those commits' copy of this chapter.

With the idle fix the RTL reads 25 of 30 mutants against the bar of 26,
and sign-off's own proofs decide no survivor: they stop at their limit of
8 frames. Each survivor changes no output by an argument that no proof
has checked. Mutant 2 (transport receive's lane register reloaded in
every CLK_TP cycle) only lets ``rx_busy`` fall one CLK_TP cycle earlier,
which ends the settle count at the earliest at the edge at which the
stale idle request falls, a margin of zero. Mutant 11 (the downstream
header buffer's write enable not cleared by its flush) writes once more
to the address that the write pointer held before the flush, which is
not read before a new write replaces it. Mutant 27 (``tail_bytes[2]``
of the encapsulator inverted at its register's output) also inverts the
register's hold path, so the bit is read two edges after its load,
inverted twice. Mutant 28 (a term of the configuration unit's serving
condition stuck at 1) was proved redundant by k-induction with
SymbiYosys on the configuration unit alone (``read_valid &
read_transport`` implies ``~transport_valid``), in a scratch check that
is not part of the repository. Mutant 17 leaves a register-file clock
gate open and changes power only. The ``crc_errors`` run sends upstream
DPPs of 1,021 to 1,024 bytes with bit 2 of each tail byte at both
values, which catches none of these.

A header word can stay on ``hub_dn_valid`` in the first CLK_LL cycle after
the link leaves U0, because hub transmit's output queue is flushed one
edge later. The adapter counts that header as sent and sends it again
after Recovery (Hub link units, Transmit rules). Removing the word would
need the engine's next state in hub transmit.

The decision to send LGO_U3 still reads ``quiet`` through a CLK_LL
register. A router packet that arrives at the decision edge is kept, but
its header then waits in U3 until the router sends code 2.

The LXU answer to LGO_U1 or LGO_U2 while a DPP owes payload words decodes
a DPH in hub receive's input register without its CRC-16, so a corrupt
DPH in that cycle also gets LXU.

A control queue entry and a header whose credit check passes at the same
CLK_PB edge leave header first. A steady stream of control entries can
hold back a waiting header, which the four control credits and the
configuration unit's rate bound but the documents do not.

The link-state engine takes every ``sb_phy_status`` as the answer to the
current rise of ``sb_rx_detect``. A late answer to a detection that was
cut short (link disabled, CLK_PB reset) would be taken for the next one.
A code 0 during the wait between detections starts a detection at once,
without waiting RX_DETECT_TIME.

The CRC functions of the hub receiver and transmitter moved into the CRC
package as parallel forms. The encapsulator and decapsulator were proved
equivalent to their earlier RTL with Yosys. For the two hub units the
proof did not finish, so each new function was compared with the old one
on zero and on every single-bit input, which settles an XOR-only
function, and CRC-5 on all 2,048 inputs.

Testbench
---------

The exit timing of U1 and U2 is checked exactly except in two cases, a
DPH and a packet that arrives while the clocks stop or restart after
earlier traffic. There the bench allows a window of one CLK_LL cycle,
because the edge depends on the lane pairing in the transport receiver.
The 64-cycle idle threshold and the hub model's rule that up to three
headers numbered ahead of a stalled hub port count as sent again were
measured from the RTL. The model's rule for counters 24 and 25 is exact
only once the port has been stalled for at least 8 CLK_LL cycles.

No bench check sees the macro clock gates run while nothing is written.
A monitor bound into the register-file models was refused by sign-off's
design check as the bench reaching inside the design. The idle-power
measurement on the layout covers the gate's effect on power, but it does
not run on mutants, so the mutant that leaves these gates open survives.

The bench holds twelve runs, so the counter 20 burst, the Recovery with
queued headers and the U2 exit after a configuration read are parts of
``crc_errors``, ``header_errors`` and ``power``. So are the phases for the
reset edges of the CLK_LL units (``reset_pb``, ``reset_ll``), for replies
and the advertisement around power management, the short Recovery and the
warm reset against the PHY's answer (``power``, ``header_errors``), and
for control packets ahead of a header without its credit (``config``).
The ``power`` run lasts 43 us of its 60 us watchdog.

No run pulses a CLK_PB or CLK_LL reset inside a stretched CLK_LL cycle,
so the registers that hold a reset warning until the next CLK_LL edge are
not exercised. The bench predicts the block's CLK_LL edges modulo 4 and
does not follow a realignment.

No run ends U1 or U2 with a code 5 or a CONTROL write with bit 3, so only
the header rows of the exit timing table are checked. No run drops
``tp_rx_valid`` inside a packet, and nothing checks the limit on
realignments (Specification, Divider synchronization): the elastic stage
has no overflow flag, so a realignment beyond it overwrites words without
a sign. The bench does not measure the count of words that the limit
bounds.

The counters 24 and 25 cannot be predicted exactly across a Recovery in
mid-stream, since the number of headers numbered ahead of the port is
not fixed, so the short-Recovery phase sits in ``power``, where they are
not checked exactly. The hub model drops a header word taken in the first
cycle after U0, as the design sends one (Hub link units, Transmit rules).

Flow
----

The ECO routes its changed nets in one window around all of them, in a
scratch copy of the layout with every other net held as special wiring.
Edits spread over the block keep most cells in the copy and cost up to
about 20 minutes of pin access at 2 threads, and a net that needs more
than the window's 10 um margin stops the session. The route reads wire
patches from raw database entries and compares the copied wiring shape by
shape, and it clears the access points before removing cells, since the
router otherwise crashes when it writes them back (run R15).

The router keeps no corner spacing to the held special wires, so the ECO
runs the router's checker around every net that it routed and routes the
nets at each spacing marker again, at most four times. The check covers
boxes 3 um around the changed nets' cells only. In run R17 it took three
routes, and one net (``net13030``) met new markers after its first
reroute.

The ECO's second buffer for a net that misses slew stands at the centre
of the loads nearer to the far pins than to the driver. In R17 that moved
42 of 43 loads, so the step acted as a move of the driver.

The layer RC of M2 to M7 in ``flow/timing.tcl`` was fitted to sign-off's
extraction of R12's layout by least squares over 32,638 nets (run R14).
``make rc-fit`` repeats the fit on a build. On the layout of R21 and R22 its
resistances equal the flow's within rounding, but its capacitances differ
by more than their rounding on every layer, by 3.7% on M5 and 11% on M7.
The flow keeps its values.

The standalone constraints lose sign-off's pessimism removal on the clock
path to the reference register, up to 24.5 ps at SS on the hub and
sideband ports (R21). The shift-mode constraints hold the clock gates'
test enables at 0 for OpenSTA, and the shift-mode model has no arc on the
test enables of the gates that ``scan_mode`` holds open, nor from
``scan_en`` to ``scan_out``.

The fast-corner hold session at global route routes the whole block again
after its first repair and then repairs hold a second time, because the
incremental route of about 2,000 buffers overflowed. The last global
route still leaves a few overflows (43 in R16), which the detailed route
clears.

The ECO's capture-branch swap judges hold only. In the functional FF
session it comes after the SS setup session, so a setup loss that it
caused would be seen only by sign-off.

The repair sessions after the tree pick the port budgets' reference
register before any wire parasitics are estimated, where sign-off picks
it with extracted ones. On R12's tree-stage database in shift mode at FF
the worst scan input hold read -20.3 ps, and -19.6 ps with placement
parasitics estimated before the pick.

Ordering each scan chain along the clock tree lengthens the chains'
wiring from 19.4 to 27.8 mm (run R13).

``flow/floorplan.tcl`` and ``flow/drt.tcl`` still set the routing layers
themselves, beside ``flow/route_layers.tcl``. ``load_design`` holds the
clock gates' test enables on either ``SCAN_EN`` or its ``ungate``
argument.

Spare cells
-----------

The pin channels west of the macro columns get no spare, so a register of
a macro interface at the far end of a channel is up to about 35 um from
the nearest spare, beyond the reach of 19 um (Specification, section
Spare cells). A path with less than about 8% of the CLK_TP period in
slack cannot take a spare at full reach, and a metal-only fix cannot
change a cell's drive or threshold voltage.

The spares are RVT at the smallest drive. The spare flops have no reset,
so a fix that needs one builds it from spare gates.

The tie loads are bounded by a spanning tree over the pins, and the bound
of 75% of 46.08 fF is the project's own, since the kit's tie cells carry
no limit. The spare check repeats the specification's figures apart from
the spare stage, and its reach is measured at cell centres on a 2.16 um
sample of the core.

Release 1.2.1's ECO keeps the released wire of a net that it only gives
new pins, and routes a branch from the new pins to any part of that wire
from M2 up. A net that loses a pin is routed whole, since the ECO does not
trim a released wire. At a spacing marker against a held wire, only the
changed net is routed again, around a keep-out at the marker; a branch net
gets its released wire back first. A marker that comes back within 0.1 um
of its keep-out still reroutes the held net as well (run R32, when
``_00110_`` was routed whole), and a keep-out that covered a pin's only
access would leave the net open, which stops the ECO. The route and its
check are release 1.2.1's own scripts, grown from release 1.2's ECO
scripts, which stay as release 1.2 built them; the wire procedures that
the two share are written in both.

Hand-off views
--------------

Since release 1.0.1 the views carry a timing model of each mode. The
shift-mode model gives setup and hold at ``scan_in`` and ``scan_en`` and
clock-to-output at ``scan_out`` on ``scan_clk``. The constraints in the
views are standalone, with every clock, latency reference and port delay
written as a number, and ``flow/views_sdc.tcl`` stops on any command that
would still need the sign-off command's SDC helpers (Chip integration,
section Standalone constraints). The flow's own mode constraints in
``constraints/`` still use the helpers and are not part of the views.

The reset pins have no arc in either model, and the context constraints
put no constraint on them. The output tables are matched to the flat
block at the 5 fF load of the constraints, and their slope is the one
that ``write_timing_model`` writes. ``write_timing_model`` changes the
timing of later commands in its session, so ``flow/views.tcl`` measures
before it writes.

The IR-drop figure rests on the register files' typical Liberty power,
54.4 mW for the 16 macros, which is more than the 16 mW that the
specification assumes (Chip integration, section IR drop).

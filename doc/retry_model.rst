Header retry models
===================

The header retry protocol of *Interface*, section Header retry, is checked
by two Murphi models before its RTL is written. The message model
(``model/retry.m``) follows headers, payloads and link commands between the
adapter and the hub. The pipeline model (``model/lgood_pipeline.m``)
follows the LGOOD path of hub receive cycle by cycle. ``make model`` runs
both through ``model/run.sh``, which generates each verifier with Rumur,
compiles it with ``cc -O2 -mcx16``, runs it on two threads and writes the
logs to ``build/model/``. The script fails when a verifier reports an
error, a violated invariant or liveness property, or a deadlock, when
generation or compilation fails, and when a run takes more than 300 s.
Both models run outside CI.

Message model
-------------

The model follows the downstream direction: the adapter's transmitter
sends headers to the hub's receiver, which answers with LGOOD, LBAD and
LCRD. The upstream direction runs the same rules with the roles swapped,
so the hub receiver of this model judges headers exactly as hub receive
does. The two directions share only the link command channel, whose
priority is checked in the pipeline model.

Each direction is an ordered channel. The adapter-to-hub channel carries
headers, payloads and LRTY in the order in which the hub takes them, so an
LRTY sent in the same cycle as a header is placed ahead of it. A header
carries its sequence number, a tag and its DPH bit. A DPH is followed by one
payload message that carries the contents of its data slot. Any header can
be corrupted when it is sent, and a corrupted header carries no usable
field.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Size
   * - Sequence numbers
     - 8
   * - Header credits
     - 4
   * - Downstream data slots
     - 4
   * - Headers held by the adapter, unacknowledged or waiting
     - 5
   * - Hub header entries
     - 4
   * - Channel depth in each direction
     - 3 messages
   * - Recoveries in one run
     - 2

Five headers against four credits and four slots is the smallest size at
which a new DPH needs a slot while an older DPH is unacknowledged. Three
messages in flight hold a DPH, an LRTY and the payload, or three headers
behind an LBAD.

Behaviour
~~~~~~~~~

The decapsulator stores a header in any state with room, and a DPH only
with a free slot, which it fills with the header's tag. The adapter sends
a header that has never been sent only with a credit. On LBAD it sends
LRTY and then every unacknowledged header again, oldest first and without
new credits. A DPH is followed by its payload, and a payload already
started is finished before the replay. LRTY can be sent in any state,
including between a DPH and its payload. A slot is released at the later
of the LGOOD of its header and the end of the payload being read from it.

The hub judges each header by the four rules of *Interface*, section
Header retry. It answers LGOOD or LBAD in order, frees its entries at any
time and returns an LCRD while the adapter holds fewer than four credits
and fewer than its free entries. Payload messages take the decision made
for their header.

A recovery can happen in any state. Both channels are emptied and both
sides enter U0 again: the adapter drops its credits, its pending LRTY and
any payload in progress, and waits for the advertised LGOOD. The hub drops
its count of the adapter's credits, clears its waiting flag, restarts its
LCRD index and advertises the sequence number of the last header it
accepted. Power on is modelled as the entry into U0 from Polling, with
LGOOD 7 advertised.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Checked as
   * - The hub accepts every header exactly once and in order (the tag of
       an accepted header must be the next one)
     - error in the hub
   * - A payload carries the tag of its own header
     - error in the hub
   * - A slot is never released while its header is unacknowledged or its
       payload is being read, and every unacknowledged DPH finds its own tag
       in its slot
     - errors at release, two invariants
   * - No side receives a message that its state does not expect: LGOOD
       out of order or with nothing unacknowledged, LBAD with nothing
       unacknowledged or before the LRTY of the last one, LCRD beyond four
       credits or out of turn, a sequence error, a header without a credit,
       a header inside a payload, a payload with no header, LRTY without
       LBAD, and anything ahead of the advertised LGOOD
     - errors
   * - At most four headers are unacknowledged, and the hub holds no more
       credits than it has free entries
     - invariants
   * - The credits the hub counts for the adapter equal the adapter's own
       credits, plus the LCRDs in flight, plus the headers sent with a credit
       that the hub has not accepted
     - invariant
   * - Credits are never negative or over four
     - range of every counter
   * - From every state, a state is reachable in which every stored header
       is acknowledged and accepted, both channels are empty and no LBAD is
       outstanding
     - liveness
   * - No state without a successor
     - deadlock check

Recoveries are limited to two per run. A recovery at power on leaves the
state unchanged, so every reachable state is also reached with no recovery
left. The liveness check must then find progress without the help of a
recovery, which makes it a deadlock check as well.

Slots are numbered from the oldest occupied one, and LCRD indices from the
one that the adapter expects next. Both renumberings remove a rotation
that changes no outcome. Without them the model did not finish within the
time limit.

The model leaves out the following:

- the upstream direction, which runs the same rules,
- payloads of more than one word, whose words all take their header's
  decision,
- payload CRC-32 errors, which are not retried,
- loss or corruption of link commands outside a recovery,
- power management and the sequence number reset on Rx.Detect,
- the configuration reply that hub transmit sends in sequence with the
  buffered headers.

Pipeline model
--------------

One rule firing is one CLK_LL cycle. In each cycle the hub can present a
header word or a payload word, and an LRTY on the link command channel. A
header word passes four registers.

.. list-table:: LGOOD path
   :header-rows: 1

   * - Cycle
     - Register holding the header
     - Work in the cycle
   * - 0
     - on the pins
     - Taken at the end of the cycle
   * - 1
     - input register
     - Stage 2 checks CRC and sequence number and decides
   * - 2
     - check register
     - Stage 3 writes the buffer and the receive state and selects the
       link command
   * - 3
     - select register
     -
   * - 4
     - output register
     - LGOOD or LBAD on ``hub_dn_lcmd``

The receive state is the expected sequence number, the flag that an LBAD
waits for its LRTY, the credits that the hub holds, the buffer write
pointer and used entries, the used data slots and the mode of the next
payload word. Only stage 3 writes it. Stage 2 judges the word in the input
register against that state after applying the word and LRTY of the check
register, and then the LRTY of the input register. These are the only
bypasses. The only stall is ``hub_up_ready``.

Stage 3 selects LGOOD or LBAD from the check register first, then an LRTY
that hub transmit requests, which the model raises in any cycle, and then
an LCRD while the hub holds fewer than four credits and fewer than the
free entries as stage 3 leaves them.

The model has 4 header entries and 2 data slots. The entries stand for
the smaller of the header buffer and the hub-path configuration queue,
which enter the LCRD condition in the same way. Two slots are the smallest
number at which back-to-back DPPs compete for the last slot.

The hub is a transmitter that keeps the rules. It sends a new header only
with a credit it has seen on the pins and with fewer than four
unacknowledged, corrupts any header, follows a DPH with one payload word
after any number of idle cycles, and sends words only while
``hub_up_ready`` is high. After an LBAD it sends no header before its
LRTY, which it sends in any later cycle, alone, with a payload word or
with the first replayed header, and it then replays from the oldest
unacknowledged header. The encapsulator frees an entry or a completed slot
in any cycle.

A reference judge in the same model takes each word in the cycle in which
it arrives, applies the LRTY of that cycle first, and updates its own
state at once.

.. list-table:: Checks
   :header-rows: 1

   * - Property
     - Checked as
   * - Stage 2 decides every word as the reference judge did
     - error
   * - A hub that keeps the rules causes no link error
     - error
   * - LGOOD and LBAD reach the pins at most 5 cycles after the header
       word (4 in the model), and in order
     - error in the hub
   * - Entries are read out once each and in sequence order
     - error at read
   * - No header buffer overrun, no DPH without a free slot and no
       accepted header without a credit, in the pipeline and in the
       reference
     - errors
   * - The credits the adapter counts equal the hub's credits, plus the
       LCRDs in the select and output registers, plus the headers sent with
       a credit that stage 3 has not accepted
     - invariant
   * - The hub holds no more credits than there are free entries, and
       never more than four
     - invariant, error in the hub
   * - From every state, a state is reachable with the pipeline empty,
       every header acknowledged and read out and no LBAD outstanding
     - liveness

The hub side can idle in every cycle, so the liveness property is the
deadlock check of this model.

The model leaves out the following:

- the entry into U0 and its advertisement, which the message model covers,
- power-management commands, which sit between LRTY and LCRD in the select,
- LCRD indices, which the message model checks,
- payloads of more than one word and the contents of the data slots.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``retry.m``
     - 3,932,608
     - 17,752,648
     - 107 s
   * - ``lgood_pipeline.m``
     - 691,795
     - 6,161,933
     - 108 s

Both models report no error. Times are for two threads, vary by about
10% between runs, and include the liveness proof, which takes about two
thirds of the pipeline model's run.

Counterexamples
---------------

The first versions of the models followed *Interface* to the letter. Each
counterexample below led to the rule that the models now use, and each is
a testbench case.

.. list-table::
   :header-rows: 1

   * - Rule as first modelled
     - Counterexample
     - Rule adopted
     - Testbench case
   * - A data slot is released by the LGOOD of its header
     - The hub accepts a DPH and its LGOOD returns before the adapter has
       sent the payload. The slot is released while it is being read, and
       the next DPP can overwrite it.
     - A slot is released at the later of the LGOOD of its header and the
       last payload word of its latest sending.
     - ``workload`` with four slots in use and the hub answering LGOOD at
       its shortest latency
   * - Headers and their payload words are dropped while an LBAD waits for
       its LRTY
     - A corrupted DPH gets LBAD, and the LRTY arrives between the DPH and
       its payload. The receiver no longer waits, so the payload has no
       header.
     - Payload words take the decision made for their header. An LRTY
       applies only to headers taken in its cycle or later.
     - ``header_errors``, LRTY inside a DPP whose DPH was dropped
   * - Entry into U0 resets the credits only
     - An LBAD is lost in a recovery. The receiver still waits for LRTY and
       drops every header sent again after the advertised LGOOD, and
       neither side can send anything more.
     - Each entry into U0 clears the waiting flag of the receiver and the
       pending LRTY of the transmitter.
     - ``header_errors``, Recovery forced through CONTROL bit 3 while an
       LBAD is outstanding
   * - LCRD indices run 0 to 3 in turn
     - An LCRD is lost in a recovery, and the next LCRD after the advertised
       LGOOD carries index 1 where index 0 is expected.
     - Both sides restart the LCRD index at 0 on each entry into U0.
     - ``header_errors``, Recovery forced while LCRDs are in flight
   * - ``hub_up_ready`` is 0 between packets while no data slot is free
     - With two slots, DPH, payload, DPH, payload and DPH arrive back to
       back. The first two DPHs have not reached stage 3 when the third is
       taken, so it finds no slot.
     - A DPH counts as holding a slot from the cycle after it is taken.
     - ``short_dpps`` with the upstream slots full
   * - The LRTY of a cycle applies after the header of that cycle (tried
       against the rule of *Interface*)
     - The hub sends the first replayed header in the cycle of its LRTY.
       The header is dropped and the next one is a sequence error.
     - The rule of *Interface* stands: an LRTY taken in the same cycle as a
       header applies before it.
     - ``header_errors``, first replayed header in the LRTY cycle

Planted faults
~~~~~~~~~~~~~~

Each model was run with a fault planted and failed. The first two rows
were run through ``model/run.sh``, which reported FAIL for both models.
The planted changes are not kept in the models.

.. list-table::
   :header-rows: 1

   * - Model
     - Planted change
     - Result
   * - ``retry.m``
     - The end of every payload marks its header acknowledged, so the slot
       is released at the end of the payload
     - FAIL, slot released while its header is unacknowledged
   * - ``lgood_pipeline.m``
     - Stage 2 takes only the sequence number and credit of the header in
       the check register, not its LBAD
     - FAIL, pipeline and reference judge disagree, on a good, a bad and a
       good header back to back
   * - ``retry.m``
     - A replayed header may be sent before its LRTY
     - FAIL, sequence error

The script also failed on a model with a syntax error and on a time limit
lowered to 3 s.

Decided rules
-------------

These rules were needed by the models and are not stated elsewhere.

- A replayed header takes no new credit. The receiver counts a credit as
  used when it accepts a header, so a dropped header keeps its credit for
  its replay.
- An LRTY that arrives while no LBAD waits for it, and an LBAD that
  arrives before the LRTY for the previous one has been sent, are link
  errors.
- After an entry into U0, an LBAD or LCRD ahead of the advertised LGOOD,
  and an advertised LGOOD that is neither the last acknowledged header nor
  one sent since, are link errors.
- A header word while the payload of an accepted DPH is due, and a payload
  word after a header that has no payload, are link errors. After a header
  with a bad CRC the receiver cannot tell whether a payload follows, so it
  drops payload words until the next header.
- After an LBAD the transmitter finishes the payload in progress before it
  sends the first replayed header, and it may send its LRTY during that
  payload.
- A DPH whose payload a recovery cuts, and which the advertised LGOOD then
  acknowledges, is not sent again. The hub commits that DPP with its bad
  mark.
- The credits that hub receive counts for the hub include LCRDs selected in
  stage 3 that have not yet reached the pins.
- Stage 3 selects an LCRD against the credits and free entries as it
  leaves them, after the header in the check register has been applied.
- ``hub_up_ready`` is a register fed from registers only, so it cannot see
  the word being taken in the same cycle.

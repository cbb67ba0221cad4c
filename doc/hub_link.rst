Hub link units
==============

Hub receive (``u3a_hub_rx``) and hub transmit (``u3a_hub_tx``) are the
adapter's side of the header retry protocol given in the Interface
chapter. Both run on CLK_LL.

LGOOD path
----------

Cycle 0 is the CLK_LL cycle in which a header word is on the
``hub_up_*`` pins. It is taken at the edge that ends the cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Holds the header
     - Work
   * - 1 (check)
     - port registers of ``hub_up_*`` and ``hub_up_lcmd_*``
     - CRC-16 and CRC-5 are recomputed. An LRTY in the same port registers
       clears the wait for LRTY first. The header is judged for the wait,
       its CRCs, its sequence number and the credits the hub holds,
       against a state that already holds every earlier decision. At the
       edge that ends the cycle the decision updates the expected sequence
       number, the wait flag, the credits held, the payload state and
       ``hub_up_ready``, and loads the buffer write, the configuration
       request and the reply (LGOOD with the sequence number, or LBAD).
   * - 2 (write and select)
     - check registers
     - The header buffer takes the entry at the edge that ends the cycle.
       The link command is selected: the reply, then an advertisement
       LGOOD, then LRTY, then power management, then LCRD.
   * - 3 (output)
     - ``hub_dn_lcmd_*`` registers
     - LGOOD or LBAD is on the pins, and the hub takes it at the edge that
       ends the cycle.

The receive state is updated at the decision itself, so the next header,
one cycle behind, is judged against it without a bypass. LGOOD or LBAD
leaves 3 CLK_LL cycles after the header word, within the bound of 5.

Receive rules
-------------

A header word or a configuration LMP that arrives while an accepted DPP
still owes payload words is a link error. It gets no reply, the DPP is
committed with its bad mark, and words are dropped until the next header.
A run of payload words with no DPH before it gives one link error. A
payload longer than 1,028 bytes is committed bad with a length of 1,028,
which is not a link error. A payload word that finds its DPP still waiting
for a slot (only possible when the hub sends fewer words than the length
says) is lost, and the DPP is marked bad.

Every word taken while the link is in U0 (``link_u0``), including the
steps of a power-management exchange, is judged. Words taken while the
link is not in U0 are dropped with no reply and no link error, and a DPP
they cut is committed bad. A word taken at the edge at which the link
enters or leaves U0 is dropped as well. Replies, advertisements and power-management commands
are sent only in U0. LRTY and LCRD are sent only while ``link_active`` is
high and never in the cycle of an entry into U0. ``pm_req`` and
``lrty_req`` are levels held until their ``*_sent`` pulse.

A link command taken at the edge of an entry into U0 belongs to the state
before the entry. It is counted and has no other effect, so the first
LGOOD taken after that edge is the hub's advertisement. This relies on
one rule for the hub: it sends the commands of a U0 only in cycles in
which ``sb_link_state`` shows U0, except that a command of a U0 that has
ended can still be on the pins in the first cycle that shows the next
state. A hub that registers ``sb_link_state`` and acts in the next cycle
keeps this rule, whatever the length of Recovery. The first LGOOD after an
entry must acknowledge no more headers than are unacknowledged, or it is a
link error and acknowledges nothing.

``hub_dn_ready`` is the one input without a port register: the output
queue of hub transmit must know in the same cycle whether its word was
taken. It drives only that three-entry queue.

Transmit rules
--------------

At most four headers are unacknowledged, whatever the credits allow. A
configuration reply goes ahead of buffer headers when both wait.
``hub_dn_bytes`` is 0 on headers and on payload words that are not the
last.

On LBAD, no new header is started, the payload in progress is finished,
and LRTY is raised only when every word issued before the LBAD has been
taken, so that no earlier header can reach the hub after the LRTY. The
rewind happens in the same cycle. The first replayed word is on the pins
two cycles after ``lrty_sent`` at the earliest.

A downstream slot is released after its header's LGOOD, once no payload
word of that slot is still being read. Slots are released in order, and a
rewind goes back to the first unacknowledged slot. The row of the next
payload word is read from the data buffer in every cycle of a payload.

``hub_dn_valid`` can be high in the first cycle after the link leaves U0,
because the output queue is flushed at the next edge. The hub drops a
header taken in that cycle, and the adapter sends it again after Recovery
as it does every unacknowledged header.

After an entry into U0 the hub's advertisement is released one header per
cycle, sending resumes after the rewind, and an LGOOD or LBAD during that
release is a link error. ``pb_reset`` alone clears the sequence numbers,
credits, prefetch, slot pointers and output queue. The configuration reply
register is cleared only by ``ll_reset``; ``pb_reset`` marks it unsent, as
a retrain does.

Counting
--------

Sent and replayed headers and payloads are counted when the hub takes the
word, so words flushed when the link leaves U0 are not counted. Replayed
headers include both the replay after LBAD and the resend after an entry
into U0. Payloads received count every commit, bad ones included. LGOOD
sent includes the advertisement.

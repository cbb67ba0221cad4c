R04: mutation check after sharper bench checks
==============================================

``signoff run signoff/u3a.toml --only bench,mutants -j 4`` at commit
``46cfca9``, with the same draw as R02.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 126 s
   OPEN  mutants      1 of 2 items passed, 471 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Set
     - R02
     - R04
     - Bar
   * - All modules
     - 22 of 30
     - 25 of 30
     - 26
   * - Control logic
     - 17 of 20
     - 19 of 20
     - 14

New checks, each seen to catch its mutant and to pass on the unmutated
RTL:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Check
     - First failure
   * - 4, CLK_LL reset synchronizer on the inverted clock
     - each reset released in every CLK_LL phase and in both halves of the
       CLK_TP cycle, credit reset edges checked to the cycle
     - ``reset_ll``: the credit resets fell 4 cycles after the pin rose, not 8
   * - 22, hub transmit tag memory address
     - counters 24 to 26 checked exactly
     - ``short_dpps``: register 24 reads b1, expected a6
   * - 23, RECOVERY_TIME bit 7
     - every RW register written with two full-width patterns on opposite
       paths and read back
     - ``config``: register 7 reads 0000aa2a after writing 5555aaaa
   * - 94, link-state timer constant
     - Recovery, the U2 timeout and exit LFPS last exactly their register
       values
     - ``header_errors``: Recovery lasted 33 cycles, RECOVERY_TIME is 32
   * - 102, hub transmit sequence after a retrain
     - the hub asks for U1 right behind its advertisement after a warm reset
     - ``power``: the link stayed in U0

The survivors, and why no port shows them:

- 2: the lane register of transport receive reloads in every CLK_TP
  cycle. The decapsulator samples it only at CLK_PB edges, each of which
  follows a proper load, so it sees the same words. Only ``rx_busy`` falls
  a cycle earlier, which can start idle a cycle earlier.
- 10: the header buffer's write register is not cleared by a flush. One
  stale entry is written at the old address, which is written again before
  any read, because the pointers are flushed.
- 16: a macro clock gate's test enable stuck at 1 keeps one macro clocked
  in idle. Only power changes.
- 27: one bit of the encapsulator's tail register is inverted on every
  cycle. The tail is always used exactly one edge after it is loaded, so
  the two inversions cancel.
- 28: a term of the configuration unit's serving condition is redundant,
  because serving a transport request clears it before the read stage can
  hold another.
- 104 (control): the DPH flag of a checked entry could only differ for a
  plain header that meets a live row that is not a DPP's last, which the
  packet rules exclude.

signoff replaces a mutant that changes no output once a proof shows it,
but the proofs did not finish within their time on this design, so these
stay survivors. The all-modules bar is missed by one and stands in
``signoff/pending``.

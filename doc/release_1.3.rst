Release 1.3
===========

Release 1.3 of Bantayan-U3A mends defects at the ports of release 1.2 in
its RTL, carries release 1.1's idle fix in its RTL, and judges idle power
on the cells. It was laid out again from synthesis with release 1.2's
flow, outline, pins, macro places, power grid, clocks and constraints. It
is commit ``3dc85a6`` with the routed block ``10_eco`` of run R34, which
built the layout from a clean checkout of ``c68d4b4`` (the flow's inputs
are the same at both) and signed it off at ``3dc85a6``. Sign-off ended
SIGNOFF OPEN: every check passed but the mutants, 25 of 30 against 26,
which stay in ``signoff/pending``. Release 1.3 is therefore not signed
off.

What changed from 1.2
---------------------

* Release 1.1's idle fix (design review, rows L and N) is in ``rtl/``
  and ``tb/``. The patches in ``eco/`` and release 1.2.1's metal-only ECO
  (``flow/eco_metal.mk`` and its scripts, ``signoff/u3a_metal.toml``) stay
  in the tree for that release and build at ``5a6f86b``; the Makefile and
  CI no longer run them.
* ``pb_reset`` and ``ll_reset`` change only at CLK_LL edges, and the
  CLK_LL units take their resets from CLK_LL registers loaded with the
  next values, so the units and the buffers' CLK_LL sides enter and leave
  reset at the same edges (Specification, Resets). A two-cycle reset pulse
  no longer moves the pointers of flushed buffers, and ``sb_rx_detect``
  rises at the first CLK_LL edge after the one at which the reset falls.
* U0 means U0 to hub receive. The adapter answers LGO_U1 and LGO_U2 with
  LXU while a DPP it accepted owes payload words, lowers ``hub_up_ready``
  before it decides LGO_U3, sends one advertisement in the third cycle of
  each U0 ahead of any power-management command, and takes commands at
  the edge of an entry into U0 as the old state's, which ends the
  Recovery loop with RECOVERY_TIME 0 or 1 (Interface, Header retry and
  Power management; Hub link units).
* A configuration reply or link-state change goes ahead of a header that
  waits for its header or data credit (Interface, Transport packets).
* A code 0 during a detection under way does not restart it, so the PHY's
  answer in that cycle is taken (Link-state engine and configuration,
  States).
* Idle power is judged on the cells, the register files left out of both
  windows, and the port word registers of transport receive load only
  with ``tp_rx_valid``, behind a register-bank clock gate.
* The bench has a phase for each mend, and one of upstream DPPs whose
  CRC-32 crosses into the tail bytes.

Figures
-------

Run R34 (``runs/R34_release_1_3.rst``): setup +0.7 ps at SS and hold
+2.8 ps at FF in both modes, extracted; skew at crossings and macro pins
at most 63.9 ps; idle power of the cells 14.8% (1.833 against 12.400 mW
at TT); SLVT 3.4%; utilization 53.6% at the floorplan and 59.3% routed;
IR drop 1.24%; DRC and LVS clean; 44,232 cells synthesized and 48,908
placed with the 1,425 spare cells; coverage 96.3% of lines and 96.2% of
branches.

Open
----

The mutants read 25 of 30 against 26. The idle fix leaves mutant 2
without an effect at the ports, and the other four survivors change no
output by the arguments in Known limitations, which no proof has checked.
Release 1.3 is the newest base and is not signed off.

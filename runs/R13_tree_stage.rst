R13: tree stage from R12's placement, macro clock lead and chains in tree order
===============================================================================

One ``make cts`` on a clean checkout of ``0452d0f``, started at 19:06 UTC.
That commit merges the lead and chain changes (``1c26c1e``, ``aef79ce``)
with ``702cd47``, in which the shift-mode session holds the clock gates'
test enables at 0 before the constraints are read. The build folder held
R12's ``1_synth`` to ``4_place`` with their inputs files, so those stages
were not run again. The scan stage had been run again in the same folder,
because ``flow/scan.tcl`` had changed in content (shared helpers in
``16ea723``), and had written R12's ``5_scan.chains`` byte for byte and the
same ``5_scan.rpt``. The tree stage and its three repair sessions took
8 min 41 s on three cores. An earlier ``make cts`` at ``aef79ce`` read the
same figures in ``6_1_cts.rpt``, ``6_2_cts_setup.rpt`` and
``6_3_cts_hold.rpt`` and added the same hold buffers in those sessions. Nothing after the tree stage was run: no
routing, no extraction, no ECO and no sign-off, so every figure below is
read with placement parasitics.

Macro clock lead
----------------

R12's macro pins arrived 14 ps ahead of the crossing registers on average
at SS, against a planned 40 ps. Its tree stage could not place the four
north groups on target, since delay buffers can only be added and those
trunks were already late without one:

.. code-block:: text

   R12 6_1_cts.log  cts: trunk round 1, errors 19 48 19 47 -7 5 6 -2 ps, changed 0

The path to a north pin had three BUFx12 trunk stages 60 um apart (33 ps
each at SS), the RVT macro gate on the CLK_LL side (37 ps) and a BUFx4 pin
buffer into the pin's 25 fF (56 ps, with a 73 ps output slew). The trunks
now use BUFx12 pin buffers, the macro gates in SLVT and an 80 um pitch,
which saves one stage on the north trunks (``1c26c1e``). The lead is 34 ps
against the common latency at SS, the most that the skew budget allows
(the specification, Clocks, section Macro clock offset).

The margin of that budget was measured on R12: each pin's arrival against
the mean of the crossing registers, read at the tree stage and again on
``9_final`` with sign-off's parasitics. A pin moved between 13.6 ps
earlier and 25.8 ps later at SS (11.5 earlier to 21.5 later at TT, 10.5
earlier to 19.5 later at FF), and the latest crossing register 0.1, 1.6
and 2.0 ps later. The south groups came later once extracted, mostly on
the net from the hub to the pin buffers (14.6 fF estimated, 31.3 fF
extracted on one group).

.. code-block:: text

   R13 6_1_cts.log  cts: trunk round 1, errors 4 -1 4 -1 0 2 0 3 ps, changed 0
   R13 check_clocks.ss.rpt, 6_cts with placement parasitics
   group     corner  sinks      min     mean      max   spread
   crossing  ss       1058    277.4    290.2    309.2     31.7
   macros    ss         32    259.2    264.3    267.7      8.5
   shared    ss       1090    259.2    289.4    309.2     49.9
   CLOCKS PASS at ss

Scan chains in tree order
-------------------------

Of R12's 4,744 hold buffers at the FF repair of the tree stage, 4,057 sit
on scan chain links, every one of them on a link whose two flops hang on
different leaf buffers (5,874 such links). None of the 3,306 links within
one leaf needed a buffer. The chains were stitched at placement, by
location alone, before the leaves existed. The tree stage now orders each
chain's flops again,
depth first through the tree and nearest subtree first (``aef79ce``). A
chain keeps its flops, length, ports and root branch, so no lockup latch
is added. The chains as built are listed in ``6_1_cts.chains``, which the
scan shift simulation now reads.

.. code-block:: text

   R13 6_1_cts.rpt  scan chains: 5874 leaf changes before, 1109 after; wire 19409 um before, 27804 um after

1,109 is the least that the chains allow, since the 937 leaves are split
among 16 chains. After the shift-mode session, 220 of the 1,109 links
between leaves and 1 of the 8,071 links within a leaf carry a hold buffer.

The netlist was checked against ``6_1_cts.chains`` in two ways, since
``make scan-shift`` needs a final netlist. Each chain of ``6_cts.odb`` was
traced from ``scan_out`` back through its hold buffers to ``scan_in``: all
16 chains, 9,196 flops, in the listed order and with the listed parity,
while R12's ``5_scan.chains`` failed the same trace. A netlist written from
``6_cts.odb`` (``write_verilog`` as in the final stage) then passed
``make scan-shift FINAL=6_cts``:

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 64 bits compared on each, 722 cycles

Before and after
----------------

Hold buffers are counted by what their fan-out reaches through buffers. A
buffer can reach a chain link and a functional input at once (384 in R12,
24 in R13).

.. list-table::
   :header-rows: 1

   * - Figure, tree stage
     - R12
     - R13
   * - Hold buffers, FF repair (``6_3_cts_hold``)
     - 4,744
     - 1,289
   * - of which reach a chain link (SI)
     - 4,057
     - 219
   * - of which reach a macro input (CLK_PB / CLK_LL / CLK_TP)
     - 14 / 0 / 0
     - 9 / 0 / 0
   * - of which reach a functional input
     - 1,057
     - 1,085
   * - Hold buffers, shift-mode session (``6_cts``), all and on chain links
     - 21 and 0 (74 and 0 with the session of ``702cd47``)
     - 71 and 1
   * - Chain links between two leaves
     - 5,874
     - 1,109
   * - Chain wire, from each scan input through the flops (um)
     - 19,409
     - 27,804
   * - Macro pins ahead of the crossing registers' mean, SS / TT / FF (ps)
     - 16.9 / 18.7 / 22.3
     - 25.9 / 22.3 / 22.7
   * - Spread across crossing registers and macro pins, SS / TT / FF (ps)
     - 61.3 / 60.2 / 63.4
     - 49.9 / 47.2 / 49.8
   * - Spread of the macro pins, SS (ps)
     - 57.9
     - 8.5
   * - CLK_LL setup at SS before / after repair (ps)
     - -52.0 / +4.6
     - -90.2 / +7.0
   * - Cells and cell area after the stage (``6_cts``)
     - 51,512, 8,074.5 um2 (51,565, 8,079.9 um2 with the session of
       ``702cd47``)
     - 48,100, 7,729.6 um2

The macro inputs gained little from the lead, because R12 already needed
only 14 buffers there. The nine left are ``wdata_in`` pins of
``dn_header_buffer`` columns 0 and 1, at the repair's 20 ps margin. The
shift-mode session is not about the chains: the functional session at FF
already times every link with the same tree, and 69 of the 74 buffers
that the session of ``702cd47`` adds on R12's database sit behind input
ports. The macro gates in SLVT add four SLVT cells, and ``make check-slvt
FINAL=6_cts`` read 1,628 of 48,100 cells (3.4%) at the tree stage.

.. code-block:: text

   R13 6_cts.rpt   before repair at ff
                   SCAN_CLK  hold  WNS    -20.6 ps  TNS      -77.2 ps
                   after repair at ff, 71 cells added
                   SCAN_CLK  hold  WNS     18.9 ps  TNS        0.0 ps

Not checked
-----------

* Nothing was routed or extracted, so the skew figures rest on the
  placement estimate and on R12's margin, which was measured with R12's
  trunks (BUFx4 pin buffers). The skew and the hold figures must be read
  again on the next routed pass.
* The chain wire grew by 8.4 mm (43%), since the flops of one leaf are
  interleaved with those of other leaves. Routing congestion was not
  looked at.
* A chain link now loads a functional net with a longer wire where the next
  flop sits in another leaf. The worst CLK_LL setup path before repair
  (``tp_rx.wr_ptr[1]`` to ``quiet_ll``) read -90.2 ps against R12's
  -52.0 ps, with 12.1 fF on the launching flop's QN. The setup repair
  closed it with 147 cells, as many as in R12.

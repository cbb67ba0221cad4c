R31: release 1.2 in one call, and release 1.2.1's ECO
======================================================

``make signoff-all SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` from an empty
build folder on a clean checkout of ``4973f99``, from 07:38:35 UTC, with
``.ci/run`` beside it until 07:51. The first part, ``make signoff``, is
release 1.2: synthesis to global route took 13 minutes, the detailed
route 29 minutes at 12 threads (violations to 0 in five passes), fill,
GDS and extraction 1 minute, the ECO 11 minutes, the views 2 minutes, and
the whole sign-off run with the own checks beside it ended at 08:56:45,
1 h 18 min after the start. ``9_final.odb`` is equal, byte for byte, to
R28's and R29's (sha256 793a1c067d16). The ECO now gives ``scan_en`` its
port buffer, and ``10_eco.odb`` is equal to the one that the mended ECO
wrote on a copy of R29's build (e7dfecc83cb7).

Release 1.2
-----------

.. code-block:: text

   PASS  faults       11 of 11 items passed, 571 s
   PASS  mutants      2 of 2 items passed, 467 s
   PASS  slack        42 of 42 items passed, 105 s
   PASS  drc          3 of 3 items passed, 400 s
   SIGNOFF PASS u3a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   figures: ... cell_area_um2=7882.5 wire_length_um=3.9368e+05 power_mw=66.005 setup_slack_ns=0.011468 hold_slack_ns=0.002063

Every own check passed:

.. code-block:: text

   CLOCKS PASS at ss
   CLOCKS PASS at tt
   CLOCKS PASS at ff
   SLVT PASS: 1632 of 49232 cells, 3.3% against 32%
   UTILIZATION PASS: 53.5% at the floorplan against 54%, 59.4% on the final layout
   SCAN SHIFT PASS: 16 chains, 64 bits compared on each, 723 cycles
   FOUR-STATE PASS
   IDLE POWER PASS: 3.939 mW in emulated U2 against 50.665 mW in the workload, 7.8% of 15%
   MODEL PASS in shift mode at ss, 0 slacks outside the tolerance of 5.0 ps
   SDC PASS in func mode at ss, 0 failures with a tolerance of 0.5 ps
   SPARES PASS

The model and SDC checks passed in both modes at SS, TT and FF (twelve
lines, two shown), and ``make rc-fit`` ran. The shift model's
``scan_en`` now reads 1.0 ps below the flat block in setup at SS, where
R29 read 5.2. From 09:19 to 09:42,
``signoff run signoff/u3a.toml --release`` on this build, with the record
that the call had written, ended ``SIGNOFF PASS u3a: 30 passed`` (record
22 of 22, faults 11 of 11). A first such run from 09:16 was stopped two
minutes in, after one of its processes was killed by mistake with the
stopped call's.

.. list-table:: Release 1.2 against release 1.0.1 (R19, R22)
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - R31
   * - Setup at SS, extracted
     - +4.035 ps, ``buffer_flush`` to ``up_header_buffer.empty``
     - +11.468 ps, ``encap.fifo_rd[0]`` to ``encap.tx_data[52]``
   * - Hold at FF, extracted, both modes
     - +3.17 ps
     - +2.063 ps, ``up_header_buffer.wr_addr_q[2]`` to a register-file
       ``waddr_in``
   * - Skew at crossing registers and macro pins, SS / TT / FF
     - 63.1 / 53.0 / 52.1 ps
     - 65.9 / 53.6 / 51.3 ps
   * - Skew within a domain, worst
     - 53.1 ps (CLK_PB, SS)
     - 73.7 ps (CLK_PB, SS)
   * - Insertion at SS, TP / PB / LL, worst
     - 304.9 / 313.0 / 306.1 ps
     - 307.6 / 336.8 / 305.4 ps
   * - Clock pin slew at TT
     - 51.8 ps
     - 56.4 ps
   * - Hold buffers
     - 961 (R16)
     - 963 at global route (R28, by class), one swap and nine in the ECO
   * - Global-route overflow
     - 43
     - 43
   * - Wire
     - 390,716 um
     - 393,683 um
   * - Utilization, floorplan / stitched / routed
     - 53.5% / 55.0% / 58.5%
     - 53.5% / 55.9% / 59.4%
   * - Cells, cell area
     - 47,856, 7,715.8 um2
     - 49,232 (47,857 and 1,375 spares), 7,882.5 um2
   * - Idle power against the workload (TT)
     - 3.944 against 50.664 mW
     - 3.939 against 50.665 mW
   * - Leakage (TT), power in the workload
     - not recorded, 66.005 mW
     - 2.197 mW, 66.005 mW
   * - Static IR drop, VDD / VSS
     - 1.24%
     - 1.24% / 0.99%

Release 1.0.1's utilization after stitching is that of R31's ``5_scan``,
which comes before the spares. Release 1.0.1's leakage was not recorded.
The spares' own leakage, from the kit's typical Liberty, is about
0.14 uW (design review, row S7), and idle power fell by 0.005 mW with the
changed tree and repair.

.. image:: R29_spares.png

The picture marks each spare of R29's and R31's spare stage (the same
database, sha256 701b5a3c6378) as a red square of 0.8 um on the core, with
the macros in green.

Release 1.2.1
-------------

The second part, ``make signoff-metal``, started at 08:58. The edit was
that of run R30 on this ``10_eco``: 18 spares taken, 4 cells retired, 37
nets to route and 4 removed. The route did not converge. A corner spacing
marker between ``_00110_`` (``config_unit.transport_valid``, which gains
a spare's input) and the held net ``net12940`` came back beside its first
keep-out, since the two nets reach neighbouring pins B and C of one OR3
(``_40668_``), and with both keep-outs in place the router ran past 50
passes with two to eight violations. The call was stopped at 09:17.

``24be32b``'s spacing check therefore routes both nets of a marker again,
without the net's keep-outs, when the marker comes back within 0.1 um of
an earlier keep-out of the same net.


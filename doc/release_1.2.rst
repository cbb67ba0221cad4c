Release 1.2
===========

Release 1.2 of Bantayan-U3A is release 1.0.1's design with spare cells in
the base layers, so that a fix found after the base masks are made changes
metal and vias only. It is commit ``4973f99`` with the routed block
``10_eco`` of run R31: one ``make signoff-all SIGNOFF_FLAGS=--record``
from an empty build folder on a clean checkout of that commit, whose first
part, ``make signoff``, built the block and ended SIGNOFF PASS at ``u3a``
(29 checks, the faults 11 of 11) with every own check passing. ``signoff run signoff/u3a.toml
--release`` on that build then ended SIGNOFF PASS with 30 checks, the
record 22 of 22 among them.

What changed from 1.0.1
-----------------------

The RTL, the testbench, the outline, the pins, the macro places, the power
grid, the clocks and the constraints are those of release 1.0.1.

* A spare stage after the chains are stitched (``flow/spares.tcl``) puts
  55 clusters of 23 spare cells and two tie cells on free sites: a
  checkerboard of 15.12 um and one cluster at each control unit
  (Specification, section Spare cells). The 1,375 cells take 167.6 um2,
  2.4% of the standard-cell area at placement. Every spare is fixed, its
  inputs tied, its output open, and the gates, ties and tie nets are
  marked do-not-touch. ``make check-spares`` holds them to the
  specification in CI and on the final layout, and a fault that moves a
  spare into a pin channel shows it failing.
* The ECO's hold swaps take the endpoints of the misses before the first
  swap (run R28: a swap left the earlier path ends dangling and OpenSTA
  stopped), and the ECO's route clears the spares' marks in its scratch
  copy, which takes every cell outside its window out.
* ``scan_en`` gets a port buffer in the shift-mode ECO, so that the shift
  model's lumped pin no longer hides the port net's wire (run R29: 5.2 ps
  of setup against the 5 ps tolerance of the model check).
* The SLVT fault leaves the marked spares out of its swap.

Figures
-------

.. list-table:: Release 1.2 (R29) against release 1.0.1 (R19, R22)
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.2
   * - Setup at SS, extracted
     - +4.035 ps, ``buffer_flush`` to ``up_header_buffer.empty``
     - +11.468 ps, ``encap.fifo_rd[0]`` to ``encap.tx_data[52]``
   * - Hold at FF, extracted, both modes
     - +3.17 ps, ``up_header_buffer.wr_data_q[60]`` to a register-file
       ``wdata_in``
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
   * - Hold buffers
     - 961 (R16)
     - 963 at global route (R28), 10 more in the ECO
   * - Global-route overflow
     - 43
     - 43
   * - Wire
     - 390,716 um
     - 393,683 um
   * - Utilization, floorplan / placed and stitched / routed
     - 53.5% / 55.0% / 58.5%
     - 53.5% / 55.9% / 59.4%
   * - Cells, cell area
     - 47,856, 7,715.8 um2
     - 49,232 (47,857 and 1,375 spares), 7,882.5 um2
   * - Idle power against the workload (TT)
     - 3.944 against 50.664 mW, 7.8%
     - 3.939 against 50.665 mW, 7.8%
   * - Leakage (TT)
     - not recorded
     - 2.197 mW, of which the spares take about 0.14 uW (Liberty)
   * - Static IR drop, VDD / VSS
     - 1.24%
     - 1.24% / 0.99%

Open and estimated
------------------

Nothing is open against the targets or the release bars. The register
files have a typical-only model, so their power, the IR drop and the
idle-power share rest on estimates. The pin channels get no spare, and
the spares' other limits are in the document Known limitations. Known
weaknesses that fail no check are listed there too.

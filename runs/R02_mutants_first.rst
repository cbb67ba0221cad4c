R02: first mutation run
=======================

``signoff run signoff/u3a.toml --only mutants -j 6`` at commit
``35be8d9``.

The run first simulates the RTL as Yosys reads it, with no mutant on. The
workload failed there, while it passed on the RTL as Verilator reads it:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 129 s
           error run: with no mutant on, run test=workload of u3a_tb does not pass on the
           RTL as Yosys reads it: BENCH FAIL: router: payload of item 3 (dph, 1024 bytes,
           header ae7fccdd0400e94eda126ea8) differs

Upstream 1,024-byte DPPs reached the router with a wrong payload or an
inverted CRC-32. Each module was read through Yosys alone and put back
among the other modules' sources; only ``u3a_data_buffer`` failed. Its
slot descriptors were written with an indexed part-select whose base was
a product, ``desc_bytes[11*wr_ptr[1:0] +: 11]``, and Yosys placed the
write on the wrong bits, so the encapsulator read wrong stream lengths.
The synthesized netlist carried the same fault, which gate-level
simulation and equivalence would have shown later.

Fix (commit ``b23449b``): each slot's length is a register of its own in
an array of four. The Yosys-read module then passes the workload.

The mutation check then ran to the end (6 minutes, 6 threads):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 358 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Set
     - Caught
     - Bar
   * - All modules
     - 22 of 30
     - 26
   * - Control logic
     - 17 of 20
     - 14

The eleven survivors are listed in R04 with the tests that answer them.

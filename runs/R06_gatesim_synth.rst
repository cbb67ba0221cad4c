R06: gate-level simulation of the synthesized netlist
=====================================================

``signoff run signoff/u3a.toml --only size,gatesim -j 4`` at commit
``54e7c15``, on the synthesized netlist of R03.

.. code-block:: text

   PASS  size         2 of 2 items passed, 28 s
           note: the design has 41331 of the 100000 cells planned
   ERROR gatesim      12 of 13 items passed, 216 s
           error final/build: files.odb: there is no file build/u3a/6_final.odb

All twelve bench runs pass on the synthesized netlist from three random
starts and from all ones, with the scan flops, the clock gates that
synthesis inserts and the kit cells of the clock unit and reset
synchronizers. The final-netlist half could not run, because no routed
database exists yet (the configuration then named a stage that the flow
does not write; it now names ``9_final``).

Synthesis counts 44,086 cells, of which 41,331 are logic cells with
buffers and ties aside, and 9,284 registers. The locked limits plan
100,000 cells, with a comment that about 50,000 are planned and that the
ceiling is twice that; the specification's plan of about 50,000 is
listed against the limit in ``signoff/pending``.

R07: detailed route
===================

``make route`` on the R05 global route of the design at ``aaf43fd``, 6
threads, on a machine shared with other runs: 2 h 13 min of wall time,
12 h 42 min of CPU time, 17.7 GB peak.

.. code-block:: text

   Completing 90% with 6 violations.
   Completing 100% with 0 violations.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 389080 um.
   Total number of vias = 500735.

The block routes with no router violation on M2 to M7 (M2 82 mm, M3
113 mm, M4 77 mm, M5 37 mm, M6 74 mm, M7 6 mm). This run was not followed
by the finish stage, so there is no fill, GDS, extracted timing, whole
sign-off run or DRC and LVS from the kit's decks for it yet. The clock-tree
script of this run predates the renaming of new clock nets to a ``_net``
suffix. Gate simulation and SPEF both need that renaming, so the tree
stage must be run again before the finish stage.

Global-route layer adjustments for detailed-routing time
========================================================

The sixth run spent 3 h 31 min in detailed routing on 8 threads, at 37.6 GB. Its first pass took 57 min
and left 25,692 markers, two thirds of them on M2, while global routing had used M2 at 30% and M4 to M7
at 2 to 21% of their capacity:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   1409      0    240      0    116      0     25      0      5      0      1
   Metal Spacing      188    677      0   1346      0    291      0     73      0     63      0      1
   Recheck             16   4797      0   2719      0    463      0     75      0     16      0      0
   Short                0   2439     67    539     14    279     10    114      7    106      2      5
   eolKeepOut           0   7653      0    767      0    548      0    162      0     16      0      3

M2 carries the pin escapes of every row, so each guide that global routing adds there competes with pin
access. The markers of that first pass were not saved (the flow writes them every fifth pass), so where
they cluster against cell and pin density is not yet mapped. The next run writes them after every pass.

Trial
-----

``global_route`` alone on the sixth run's tree database (``4_cts.odb``), 4 threads, with the adjustment
of M2 and M3 raised and the other layers as before:

.. list-table::
   :header-rows: 1

   * - Adjustment M2 / M3
     - M2 demand
     - M3 demand
     - M4 demand
     - M5 demand
     - Overflow
     - Wire length
   * - 0.25 / 0.25 (sixth run)
     - 307,304 (29.9%)
     - 345,672 (25.1%)
     - 220,671 (20.9%)
     - 117,596 (10.1%)
     - 0
     - 845,641 um
   * - 0.60 / 0.45
     - 190,308 (37.6%)
     - 294,750 (31.4%)
     - 297,028 (28.1%)
     - 175,029 (15.0%)
     - 0
     - 861,163 um

M2 demand falls by 38% and M3 by 15%, for 1.8% more global wire and no overflow. The setting is in
``flow/scripts/route_layers.tcl`` for the next run. Whether it shortens detailed routing is judged by
that run's first pass against the sixth run's 57 min and 25,692 markers. Timing after global routing was
not measured in this trial, since the repair that follows it was not run.

First pass of the seventh run
-----------------------------

The seventh run (fresh clone of ``d6a5f5c``, tree stage from ``b534b83``) routed with these adjustments.
It also carries the reset change, the 25 ps hold margin and the fanout limit, so it has 83,537 cells
after global routing against the sixth run's 76,535 and 84,708 routed nets against 78,078. Global
routing ended with no overflow. The first detailed-route pass on 8 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19588.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0      0    671      0     89      0     93      0     35      0      9      0      4
   Metal Spacing      218      0    376      0    879      0    361      0    121      0     96      0     14
   Recheck             17      0   4130      0   2532      0    648      0    178      0     26      0      0
   Short                0      1   1091     18    208     15    309     27    158     14    148      1      7
   eolKeepOut           0      0   5439      0    316      0    486      0    240      0     45      0     13
   [INFO DRT-0267] cpu time = 07:28:50, elapsed time = 01:03:02, memory = 33450.23 (MB), peak = 34794.23 (MB)

.. list-table::
   :header-rows: 1

   * - run
     - routed nets
     - first-pass markers
     - of them on M2
     - first pass
   * - sixth (0.25 / 0.25)
     - 78,078
     - 25,692
     - 16,975
     - 57 min
   * - seventh (0.60 / 0.45)
     - 84,708
     - 19,588
     - 11,707
     - 63 min

The M2 markers fell by 31% and all markers by 24% with 8.5% more nets, but the pass itself took 6
minutes longer, so the time of a pass follows the size of the block more than its markers. The later
passes converged faster:

.. list-table::
   :header-rows: 1

   * - pass
     - sixth run, markers after / time
     - seventh run, markers after / time
   * - 1
     - 25,692 / 57 min
     - 19,588 / 63 min
   * - 2
     - 3,518 / 79 min
     - 1,968 / 78 min
   * - 3
     - 2,383 / 38 min
     - 969 / 33 min
   * - 4
     - 80 / 18 min
     - 13 / 14 min
   * - whole route
     - 0 after 3 h 31 min, 37.6 GB
     - 0 after 3 h 21 min, 38.1 GB

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Took 12051 seconds: detailed_route ... -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1
   Total wire length = 704887 um.

The route took 10 minutes less with 8.5% more nets, and ended clean with 704,887 um of wire against
711,637 um. The first two passes, 2 h 21 min of the 3 h 21 min, are hardly shorter, so the setting
does not bring the route near the length of a working session by itself.

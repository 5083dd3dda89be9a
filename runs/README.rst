Runs
====

Each row is one flow run that decided something. The records beside this table give the tool's lines,
the cause and what followed. Slacks are at the slow corner for setup and the fast corner for hold,
in ps. Overflow is the global router's.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2, cells)
   * - ``trial_synthesis``
     - 5337678
     - synthesis at 64 and 48 entries
     - 
     - 
     - 
     - 
     - 
     - 70,349 and 68,049 cells
   * - ``trial_placement_64``
     - c1990d7
     - detailed placement
     - +58.9 (core), -99.2 (reset gates)
     - -489.8
     - -6.7
     - 0
     - not run
     - 10,729
   * - ``trial_placement_48``
     - cb64563
     - detailed placement
     - +59.8 (core), -98.3 (reset gates)
     - -488.4
     - -3.6
     - not run
     - not run
     - 10,411
   * - ``trial_cts_stock``
     - cb64563
     - clock tree with stock settings
     - -324
     - -33,957
     - repaired with 15,010 buffers
     - not run
     - not run
     - not read
   * - ``trial_route_12um``
     - 971a0c9 with the flow of 320b671
     - global routing, stopped
     - -501 (reset gates), -28.5 (clock-gate enable)
     - 
     - repaired with 8,282 buffers
     - 131 (standalone, 5 iterations)
     - not run
     - not read
   * - ``first_pass``, second run
     - 694fd9e
     - detailed routing, stopped
     - -537 (reset gates), -43.7 (clock-gate enable, OpenSTA)
     - -2,944
     - repaired with 6,210 and 298 buffers
     - 0
     - 26,899 after the first pass
     - not read
   * - ``first_pass``, third run
     - 2323de8, fresh clone
     - see the record
     - -534 (reset gates) after global routing
     - -2,916
     - repaired with 4,556 and 297 buffers
     - 0
     - 25,604 after the first pass
     - see the record

   * - ``first_pass``, fourth run
     - 63cf085, fresh clone
     - GDS and the whole sign-off run
     - -64.9 (reset gates to AXI4-Lite outputs), +27.2 (registers)
     - -321 over 5 endpoints
     - +2.9 at FF, after 4,556 and 295 hold buffers
     - 0
     - 2 after routing; 207 and 23 markers of two rules in KLayout's sampled DRC
     - 11,431 um2 of standard cells, 77,084 placed logic cells
   * - ``fifth_run_tree``
     - 9bf2b97, fresh clone
     - tree stage, stopped by DPL-0036
     - -64.6 (reset gates to AXI4-Lite outputs) after the tree
     - 
     - -210.5 before repair, -132.6 after 361 buffers
     - not reached
     - not reached
     - not read
   * - ``trial_grid``
     - 9bf2b97
     - power grid rebuilt on the fourth run's final database
     - 
     - 
     - 
     - 
     - not run
     - VDD drop 55.4 to 14.3 mV (estimate)
   * - ``sixth_run``
     - 53af4f9, fresh clone
     - GDS and the whole sign-off run
     - -65.1 (reset gates to AXI4-Lite outputs), +11.5 (registers)
     - -323 over 5 endpoints
     - -1.3 at FF on one endpoint, after 5,809 and 347 hold buffers
     - 0
     - 0 after routing; DRC passes in the sampled windows
     - 11,394 um2 of standard cells, 76,535 placed logic cells
   * - ``trial_route_layers``
     - 53af4f9
     - global routing alone on the sixth run's tree database
     - 
     - 
     - 
     - 0 at M2 / M3 adjustments of 0.60 / 0.45
     - not run
     - M2 demand 307,304 to 190,308
   * - ``eco_trial``
     - 87d2564 on the sixth run's block
     - repair done, detailed route crashed on write-back
     - -65.1 (reset gates), unchanged
     - 
     - +15.0 at FF in the stage's figures, 379 hold buffers
     - 
     - clean after pass 3 before the crash
     - 504 new or resized cells
   * - ``trial_sram_feed``
     - b534b83 on the seventh run's placement
     - tree stage
     - 
     - 
     - -11.1 after 12,090 hold buffers, against -76.9 after 10,624
     - not run
     - not run
     - not read
   * - ``seventh_run``
     - d6a5f5c, fresh clone; tree stage and later from b534b83; sign-off at 8110cd6 and a55d643
     - whole sign-off of the ECO stage's block (swaps only): at 8110cd6 SIGNOFF FAIL, 24 checks
       passed, one data slew pin and one clock slew pin over; at a55d643 SIGNOFF OPEN, 27 passed, the
       clock pin pending, and the release run SIGNOFF FAIL on clocks and rtl
     - +41.4 at sign-off (+0.3 after global routing)
     - 0
     - +6.9 at sign-off (+25.0 after global routing, after 12,090 and 673 hold buffers)
     - 0
     - 19,588 after the first pass, 0 after 3 h 21 min
     - 83,537 cells after global routing
   * - ``eighth_run``
     - 97283bc, fresh clone with an empty build; sign-off at d598eef
     - ``make signoff`` with ``--record``: SIGNOFF FAIL, 26 checks passed, ``rtl`` failed; the release
       run beside it SIGNOFF PASS, 28 passed, ``rtl`` with 13 points on random cycles
     - +38.4 at sign-off
     - 0
     - +7.4 at sign-off (+25.0 after global routing, after 12,069 and 681 hold buffers)
     - 0
     - 19,460 after the first pass, 0 after 3 h 10 min
     - 83,521 cells at sign-off
   * - ``ninth_run``
     - 2d98794, fresh clone with an empty build; restarted at 8448443, sign-off at 0db2799
     - ``make signoff`` with ``--record``: SIGNOFF PASS, 27 checks passed, ``rtl`` a full proof; own
       checks and hand-off views pass
     - +9.3 at sign-off (+0.6 after global routing)
     - 0
     - +8.7 at sign-off (+25.0 after global routing, after 11,916 and 796 hold buffers)
     - 0
     - 19,824 after the first pass, 0 after 3 h 23 min
     - 83,963 cells at sign-off
   * - ``eco1`` trial 1
     - e9bda73 (script before 286e68f), on the ninth run's database
     - first ECO: 20 cells placed, incremental route of 33 nets with the fill in, stopped in the
       second pass
     - 
     - 
     - 27.1 at FF on the new registers, placement estimates
     - 
     - 1,586 after the first pass (56 min, 41.2 GB)
     - 20 cells added
   * - ``eco1`` trial 2
     - e9bda73 (script before 286e68f), on the ninth run's database
     - the same with the fill out: second pass, then DRT-1231 on an untouched net, stopped
     - 
     - 
     - 
     - 
     - 1,586 after the first pass (65 min), 1,492 after the second (53 min), 39.7 GB
     - 20 cells added
   * - ``eco1`` release 1.1
     - a786428, on the ninth run's database
     - first ECO: 20 cells placed, every signal net routed again from 1.0's kept guides, ``make signoff
       --record``: SIGNOFF PASS for ``dethead_eco1`` (29 checks) and ``dethead`` (28 checks)
     - +8.0 at sign-off
     - 0
     - +9.5 at sign-off
     - 0
     - 19,713 after the first pass, 0 after six passes in 2 h 54 min, 39.7 GB
     - 83,983 cells at sign-off
   * - ``tenth_run``, first part
     - 83722c4, fresh clone with an empty build
     - ``make signoff`` with ``--record``, stopped as the ECO's layout began: release 1.0's layout in
       4 h 38 min 57 s, equal to the ninth run's (DEF byte for byte, GDS but for its dates)
     - +9.3 at the ECO stage (slow corner, flow's own report)
     - 
     - +4.4 at the ECO stage (flow's own report)
     - 0
     - 19,824 after the first pass, 0 after 3 h 21 min, 38.4 GB
     - 
   * - ``tenth_run``, second part
     - 904c769, the same clone
     - ``make signoff`` with ``--record``: release 1.0 kept, the ECO's layout in 3 h 4 min, equal to the
       earlier run's (DEF and netlist byte for byte, GDS but for its dates); SIGNOFF PASS for ``dethead``
       (28 checks) and its own checks; release 1.1's sign-off killed for lack of memory beside it
     - +9.3 at sign-off (1.0)
     - 0
     - +8.7 at sign-off (1.0)
     - 0
     - 19,713 after the first pass, 0 after six passes in 2 h 48 min, 39.0 GB
     - 83,983 cells
   * - ``tenth_run``, third part
     - 904c769, the same clone
     - ``make signoff-eco1`` with ``--record``: SIGNOFF PASS for ``dethead_eco1`` (29 checks), its own
       checks in one run, the hand-off; ``runs/signoff.csv`` unchanged
     - +8.0 at sign-off
     - 0
     - +9.5 at sign-off
     - 0
     - 
     - 83,983 cells at sign-off
   * - ``eleventh_run``
     - 1996ade, brought to eb80df2 before its sign-off
     - release 1.2, a whole run from synthesis: ``make signoff --record``: SIGNOFF FAIL on ``sdc`` alone
       (no port budget named for the reset pins in the test modes), every own check passed
     - +19.5 at sign-off
     - 0
     - +3.4 at sign-off
     - 0
     - 19,732 after the first pass, 0 after seven passes in 1 h 40 min, 38.8 GB
     - 85,760 placed logic cells
   * - ``twelfth_run``
     - 4cd6460, brought to fe77488 before its sign-off
     - release 1.2, a whole run from synthesis: ``make signoff --record``: SIGNOFF PASS with 27 checks,
       every own check passed, hand-off built and read back, models within 0.2 ps of flat timing;
       the release run on its database SIGNOFF PASS with 28 checks
     - +19.5 at sign-off
     - 0
     - +3.4 at sign-off
     - 0
     - 19,732 after the first pass, 0 after seven passes in 1 h 24 min, 38.9 GB; layout equal to the
       eleventh run's
     - 85,760 placed logic cells

``eco1.rst`` records the first ECO's change, its checks on the placed database, both route trials, the route of the whole block, the sign-off of release 1.1 and the three parts of the tenth run, whose layouts equal the earlier runs', so that the earlier pictures stand for them. ``layout_eco1_routed.png`` is release 1.1's GDS, drawn by the steps of ``make pictures`` with ``FINAL_GDS`` at its GDS. ``scan_chains_eco1.rst`` is release 1.1's chain report, written by ``make scan-report`` with the ECO's settings.
``layout_eco1_placed.png`` is the placed change, drawn by the steps of ``make picture-final`` with ``FINAL_ODB`` at its database and written under another name.

``eleventh_run.rst`` records release 1.2's first whole run, its stops, the reset pins' test-mode hold
and its sign-off. ``layout_routed.png``, ``ir_vdd.png``, ``ir_vss.png``, ``ir_summary.txt`` and
``scan_chains.rst`` come from it. ``twelfth_run.rst`` records the closing run of release 1.2, whose
layout and pictures equal the eleventh run's, its sign-off, own checks, hand-off and model comparison.

``rtl_freeze.rst`` gives the commit at which the RTL is frozen and the changes that led to it, and
``rtl_reset_change.rst`` the reset change made after it. ``hold_spread.rst`` and ``slew_causes.rst``
measure the sixth run's hold drift and slew misses, ``clock_tree.rst`` its clock trees and
``handoff_views.rst`` the hand-off views built from its final database.
``ci_clean_clone.rst`` records the CI runs on fresh clones, the first of which failed.
``bench_weight_busy.rst`` records the bench runs on a lost reset of WEIGHT_BUSY, before and after the
check that catches it.

The layout picture ``layout_place.png`` is made by ``make picture`` from the global-route database of
the third run of ``first_pass``. The drop maps ``ir_vdd.png`` and ``ir_vss.png`` and ``ir_summary.txt``
come from the eleventh run (see above). ``layout_final.png`` (``make picture-final``) comes from the ninth run's final database. ``signoff_failures.rst`` lists the failures of the ninth run's sign-off by class (``make
failures``), none. ``signoff.csv`` holds the main figures for the ``record`` check, written by the
twelfth run's sign-off for ``dethead`` and by the tenth run's for ``dethead_eco1``. ``eighth_run.rst`` also reads the ``rtl``
folders of the seventh run's two sign-off runs and records the trial recode of ``box_decode``.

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

``ci_clean_clone.rst`` records the CI runs on fresh clones, the first of which failed.

The layout picture ``layout_place.png`` is made by ``make picture`` from the placed database of
``trial_placement_48``.

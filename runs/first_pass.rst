First full pass
===============

The first full pass took the trial netlist through scan stitching, the designed clock trees, global and
detailed routing, fill and GDS, and then through ``signoff run signoff/dethead.toml`` in all four modes.
Three flow runs led to it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - outcome
   * - first
     - 971a0c9 with the stitching and trees of 320b671
     - global routing overflowed at the mouths of the 12 um weight channels and was stopped
       (``trial_route_12um.rst``)
   * - second
     - 694fd9e, the RTL before the freeze
     - placed, stitched and built the trees like the first. Global routing overflowed on M6 over the
       line-buffer macros (87 in a standalone route of its tree database) until M6 and M7 were derated by
       10% instead of 25%, then finished with no overflow. After global routing two clock-gate enables in
       ``axis_in`` missed setup, which led to the last RTL change (``rtl_freeze.rst``). The run was
       stopped in detailed routing, after the first pass left 26,899 violations, to make room for the
       third
   * - third
     - 2323de8, the frozen RTL
     - ``make signoff`` in a fresh clone with an empty ``build/``

Third run, stage by stage
-------------------------

The third run started from an empty ``build/`` in a fresh clone of ``2323de8``. It stopped once in
detailed routing, at pin access, when the second run's router was stopped by a command that matched
both, and ``make signoff`` was started again: the stage stamps kept synthesis to global routing and the
run went on from the saved global-route database. Before its sign-off step the clone was brought to
``57d33ba``, which changes only the scan port budgets of the SDC outside the test modes and the
sign-off configuration, not the layout.

.. code-block:: text

   scan chains: 16, flops: 12430, lockup latches: 256
   SRAM clock pins held out of the tree: 13
   mean arrival before balancing: core_clk 422.9 ps, cfg_clk 244.7 ps
   cfg_clk root delayed by 8 buffers of 22.3 ps
   mean arrival after balancing: core_clk 422.9 ps, cfg_clk 437.1 ps
   [INFO RSZ-0046] Found 4183 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4556 hold buffers.

   global route, after 5 extra iterations
   Total          7555312       1237550           16.38%             0 /  0 /  0

   repair_timing after global routing
       final |  WNS -533.600 | StTNS -6338.8 | 7 violating endpoints | worst s_axil_bvalid

Five of the seven endpoints that still failed setup after global routing are the AXI4-Lite outputs
behind the ``cfg_rst_n`` gates, the conflict of two locked limits that the README lists. The hold
buffers fell from 8,282 in the first run to 4,556.

Detailed routing converged slowly on eight threads:

.. list-table::
   :header-rows: 1

   * - router pass
     - time
     - violations after it
   * - 0
     - 44 min
     - 25,604, most of them end-of-line keep-out, spacing and shorts on M2
   * - 1
     - 59 min
     - 3,396
   * - 2
     - about 28 min
     - 2,227 at 90% of the pass

The session ended during the third pass, and the run stopped with it, so no routed database, GDS or
whole sign-off report came from it. The layout checks (timing in the four modes, clocks, electrical,
routing, power, IR, DRC and LVS) and the own checks on the final database are still to run. The
stage stamps of the clone were written for ``2323de8``, and ``57d33ba`` changed the SDC, so the next
``make signoff`` starts again from synthesis.

Sign-off checks on the netlist before detailed routing
------------------------------------------------------

Detailed routing, fill and the final report change no logic, so the logic checks were run on the
netlist of the third run's global-route database while it was routed (``signoff run`` with a copy of
the configuration whose ``files.odb`` names that database, ``--only
structure,crossings,equiv,rtl,gatesim``). The whole run on the final database repeats them.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 43 s
           note: latches that are listed: 256
           note: constant outputs that are listed: 38
           note: unread inputs that are listed: 4
   PASS  crossings    12 of 12 items passed, 149 s
           note: listed with a reason, and not verified: other/s_axil_*, other/trst_n
   PASS  equiv        6 of 6 items passed, 470 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  gatesim      18 of 18 items passed, 1700 s
   PASS  rtl          7 of 7 items passed, 1972 s
           note: not a full proof: 13 of 41872 compare points rest on 20000 random cycles (u_box_decode.e1_cx[0], u_box_decode.e1_cx[1], u_box_decode.e1_cy[1] and 10 more)

``gatesim`` ran the nine bench runs on the synthesized netlist and on the netlist of the global-route
database, from random starts and from all ones, and all passed.

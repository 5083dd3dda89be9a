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

All seven endpoints that still failed setup after global routing are reset-pin paths to gated handshake
outputs, five AXI4-Lite outputs and ``s_axis_tready`` and ``m_axis_tvalid`` (worst paths below). The hold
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

Worst paths of the third run's global-route database
----------------------------------------------------

OpenSTA on the global-route database at the slow corner, with ``constraints/func.sdc`` read after the
tree and placement parasitics (not the extracted ones of sign-off):

.. code-block:: text

   max_delay/setup group core_clk
   clone_1_u_axis_in.u_word_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1059.84 1040.45   19.39 (MET)
   u_line_buffer.scoreboard[17].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1171.51 1142.90   28.61 (MET)
   u_axis_in.u_skid_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1137.40 1108.35   29.05 (MET)

   path delay group
   s_axil_bvalid (output)                  0.00  514.35 -514.35 (VIOLATED)
   s_axil_wready (output)                  0.00  514.16 -514.16 (VIOLATED)
   s_axil_rvalid (output)                  0.00  513.67 -513.67 (VIOLATED)
   s_axil_arready (output)                 0.00  513.54 -513.54 (VIOLATED)
   s_axil_awready (output)                 0.00  512.98 -512.98 (VIOLATED)
   s_axis_tready (output)                518.00  681.05 -163.05 (VIOLATED)
   m_axis_tvalid (output)                563.00  633.23  -70.23 (VIOLATED)

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: s_axis_tready (output port clocked by core_clk)
                           0.0  427.3 v input external delay
        1   22.0   71.5   63.7  491.0 v core_rst_n (in)
        2    3.4   17.6   35.9  526.9 v input463/Y (BUFx12f_ASAP7_75t_SL)
        1   16.1   25.9   30.1  557.0 v u_gate_s_axis_tready.u_and/Y (AND2x6_ASAP7_75t_SL)
        1   21.9   18.5   50.9  607.8 v place7786/Y (BUFx12f_ASAP7_75t_SL)
        1    5.6   18.7   72.4  680.3 v wire1336/Y (BUFx16f_ASAP7_75t_SL)
                         943.0  943.0   max_delay
                        -425.0  518.0   output external delay
                               -163.0   slack (VIOLATED)

The clock-gate enables of ``axis_in`` that called for the last RTL change now pass (+29.1 ps for the
skid gate). Every failing path starts at a reset pin and ends at a gated handshake output. The reset
pins carry an input delay of 0 against the mean clock arrival, which after the tree puts 427 ps of
clock latency at the start of a path that ``-ignore_clock_latency`` is meant to time without it. That
latency, not the gates, is most of each miss: without it the core outputs would pass and the AXI4-Lite
outputs would miss by about 90 ps, which is the conflict of the locked output delay and bound that
the earlier trials showed. The SDC's reset-pin input delays are the place to mend it, in a run of
their own.

The chain report of the same database is ``scan_chains.rst`` (``make scan-report`` with
``FINAL_ODB`` naming it): 16 complete chains of 776 to 777 flops, 256 lockup latches, and every flop
off the chains with its reason. ``make slvt-share`` on it counts 9.0% SLVT of 77,088 placed logic cells, and on its netlist
``make shift-sim`` shifts all 16 chains clean in 801 cycles and ``make bist-tap`` runs March C- through
the TAP with no error on the 13 macros in 2,704 core cycles.
The picture ``layout_place.png`` (``make picture``) is drawn from this database.

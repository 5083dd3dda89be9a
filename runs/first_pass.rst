First full pass
===============

The first full pass took the trial netlist through scan stitching, the designed clock trees, global and
detailed routing, fill and GDS, and then through ``signoff run signoff/dethead.toml`` in all four modes.
Four flow runs led to it. The fourth, ``make signoff`` on a fresh clone of ``63cf085`` with an empty
``build/``, is the first to reach GDS and a whole sign-off report.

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
     - ``make signoff`` in a fresh clone with an empty ``build/``, stopped in the third pass of
       detailed routing when the session ended
   * - fourth
     - 63cf085, the frozen RTL with the reset-pin input delays mended
     - ``make signoff`` in a fresh clone with an empty ``build/``, to GDS, the whole sign-off run and the
       own checks in 4 h 41 min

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

Fourth run
----------

The SDC counted the reset pins from a reference pin at the mean clock arrival, and
``-ignore_clock_latency`` does not remove that arrival, since it is data arrival. ``63cf085`` gives
the reset pins an input delay of 0 against their clock alone. OpenSTA on the third run's global-route
database then passed ``s_axis_tready`` (+264 ps) and ``m_axis_tvalid`` (+357 ps), and the five
AXI4-Lite outputs still missed by 63 to 65 ps. The fourth run was started from an empty ``build/`` in a
fresh clone of that commit.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 4 min
     - 67,659 cells
   * - placement, stitching
     - 9 min
     - 16 chains, 12,430 flops, 256 lockup latches
   * - clock trees
     - 4 min
     - core mean arrival 422.9 ps, configuration 437.1 ps after 8 delay buffers, 4,556 hold buffers
   * - global routing and repair
     - 13 min
     - no overflow, 16.4% of the resources used. Setup -65.9 ps on the five AXI4-Lite reset-gate
       outputs only, hold +15.0 ps after 295 more buffers
   * - detailed routing
     - 3 h 6 min, 8 threads, 35.8 GB peak
     - 25,917, 3,550, 2,289, 63 and 11 violations after the first passes, then 2 from the seventh
       pass to the last
   * - fill, final report, GDS
     - 8 min
     -
   * - whole sign-off run
     - 51 min
     - SIGNOFF FAIL, 22 checks passed, 7 failed (``signoff_failures.rst``)
   * - own checks
     - 4 min
     - all six pass

The two violations that detailed routing could not clear sit where the box SRAMs are stacked. Mirrored,
each box has ``rd_out[0]`` at its top edge, and the wire from that pin ran within M4 spacing of the box
above, which abuts it:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: inst:u_payload_store.u_p1.u_macro net:u_payload_store.u_p0.macro_rdata\[0\]
   	bbox = (276.1760, 22.6320) - (276.2000, 22.6800) on Layer M4

The floorplan now leaves two rows between the boxes (0.576 um once snapped), which a floorplan of the
fixed script shows with no row in the gaps. That change is for the next run and is not in the figures
here.

Sign-off of the fourth run
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/dethead.toml`` on the final database, all four modes at SS, TT and FF. The
failures by class are in ``signoff_failures.rst``, which ``scripts/failure_classes.py`` generates from
the report. Each failure stands in ``signoff/pending``.

.. code-block:: text

   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
         placement, macros, grid, power, lvs, corners, parasitics, sdc, constrained, exceptions, goals
   FAIL  electrical   slew/MODE/SS: 92 pins over; worst place8441/A 0.3814 ns (at most 0.32)
   FAIL  slack        output_setup/func/SS: -0.064904 ns (at least 0), cfg_rst_n to s_axil_wready;
                      5 of 153 endpoints miss (func and mbist)
   FAIL  clocks       slew/MODE/TT: 218.78 ps (at most 60), u_jtag_tap.mask[3]$_DFF_PN0_/CLK;
                      30 of 13084 pins over
   FAIL  drc          rule/M6.W.2: 207 of 'Max. vertical width of M6 : 640nm' at (201.37, 189.10) ...
                      rule/V7.M7.EN.1: 23 of 'Min. enclosure of V7 by M7 on at least two opposite sides'
                      the deck ran on 132 of the die's 660 windows
   FAIL  ir           drop/VDD: 7.9076 % (at most 2.4), 55.4 mV at u_payload_store.u_p0.u_macro (284.536, 11.88)
                      drop/VSS: 4.9819 % (at most 2.4), 34.9 mV at u_payload_store.u_p0.u_macro (284.536, 12.264)
   FAIL  routing      rules/Metal_Spacing/M4: 2
   ERROR record       runs/signoff.csv has no row for dethead
   SIGNOFF FAIL dethead (not signed off): 22 passed; failed: routing, ir, drc, slack, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func and mbist (ns)
     - -0.0649
     - -0.0471
     - -0.0376
   * - setup slack, shift and tap (ns)
     - +0.1894
     - +0.3618
     - +0.4511
   * - hold slack, every mode (ns)
     - +0.0281
     - +0.0117
     - +0.0029
   * - mean clock arrival, core_clk, cfg_clk, tck (ns)
     - 0.385, 0.421, 0.209
     - 0.285, 0.309, 0.151
     - 0.229, 0.244, 0.120

Clock skew reads 0.187 ns and port skew 0.096 ns. Power at the typical corner is 97.8 mW, of which
85.4 mW is the SRAMs', so power and IR drop are estimates, as the SRAM views are typical only and their
power is what Liberty and the specification's per-macro figures state. Paths that touch the SRAMs are
estimates for the same reason.

The only setup misses are the reset-gate paths to the AXI4-Lite handshake outputs:

.. code-block:: text

   Startpoint: cfg_rst_n (input port clocked by cfg_clk)
   Endpoint: s_axil_wready (output port clocked by cfg_clk)
                                 0.0000    0.0000 v input external delay
        1    2.5576    0.0195    0.0054    0.0054 v cfg_rst_n (in)
        6    6.7928    0.0115    0.0201    0.0254 v input462/Y (BUFx12f_ASAP7_75t_SL)
        1    1.9618    0.0124    0.0193    0.0447 v u_gate_s_axil_wready.u_and/Y (AND2x4_ASAP7_75t_SL)
        1    5.3155    0.0127    0.0195    0.0643 v output805/Y (BUFx6f_ASAP7_75t_SL)
                       0.0128    0.0006    0.0649 v s_axil_wready (out)
                                 0.9430    0.9430   max_delay
                                -0.9430    0.0000   output external delay
                                          -0.0649   slack (VIOLATED)

The output delay of half the configuration period, 943 ps, equals the 943 ps bound of the reset pins,
so the path has no time at all. It is a conflict of two limits of the specification and stays open.
Past them, the worst functional path at SS runs from ``u_score_unit.cand_score[1]`` into the first
bank of the candidate list (+27.2 ps), and the worst hold path at FF from
``u_axis_out.frame_error_toggle`` to ``u_cfg_regs.error_toggle_last`` (+2.9 ps), a crossing from the core
to the configuration clock that the SDC times as related clocks.

Causes of the other failures, as read from the reports:

- electrical: slew over 320 ps on 92 pins at SS, on placement buffers and on gates that fan out
  from them, which grew with the routed parasitics. A ``repair_design`` round on the routed database
  is the mend, as a scripted ECO stage.
- clocks: the 30 TAP registers for the BIST seed and mask see 218.8 ps of clock slew at TT. The
  clock gate ``u_jtag_tap.u_ctrl_gate`` (ICGx1) drives all 30 on ``u_jtag_tap.ctrl_clk`` with no buffer
  below it, as read from the final database. The tree builder's log lists ``tck`` and the gated nets
  ``ir_shift_clk`` and ``dr_clk`` under it, but not ``ctrl_clk``, whose gate takes ``tck`` through the
  inverter of the update stage, so that branch got no tree.
- drc: the M6.W.2 markers that the report names lie on the 5.4 um pitch of the M5 straps, at
  y = 189.10, the lower edge of a 1.6 um VSS strap on M8. That points at the M6 landings of the M5 to M8
  via stacks, which take the M8 strap's width and exceed the 640 nm that M6 allows. The V7.M7.EN.1
  markers also lie on the M5 pitch. Both rules are in the core grid's M5 to M8 connection, and the deck
  ran on a fifth of the die, so the counts are a sample.
- ir: the drop peaks at the power pin of ``u_payload_store.u_p0`` in the southeast corner, 50 um from
  the nearest VDD bump. The worst standard cell beside it drops 31.2 mV on VDD and the worst on VSS
  16.3 mV. The box SRAMs and the first weight SRAM lead the list, so the macro-grid feed to M8 is the
  place to look.
- record: ``runs/signoff.csv`` did not exist. A second whole run on the same database with
  ``--record`` wrote it, with the same verdict and the same six other checks failed.

The own checks on the final database, from the same ``make signoff``:

.. code-block:: text

   scan_chains  PASS     scan_chains PASS 16 chains, 12430 flops, lengths 776 to 777, 256 lockup latches
   shift        PASS     shift PASS 16 chains of 777 flops at most, 801 shift cycles
   bist         PASS     bist PASS 2704 core cycles from start to done, no errors on 13 macros
   slvt         PASS     slvt PASS 9.0% of 77084 placed logic cells are SLVT, limit 35%
   floorplan    PASS     check_floorplan: floorplan clean
   xcheck       PASS     XCHECK PASS: no control output unknown after reset
   own checks: 0 failed

The drop per rail (``ir_summary.txt``) and its maps ``ir_vdd.png`` and ``ir_vss.png``, and the routed
picture ``layout_routed.png``, are made by ``make pictures`` from this run. The chain report
``scan_chains.rst`` is generated from its final database.

The outline measured by this run is the frozen one: die 293.976 x 210.6 um (61,911 um^2), core
291.816 x 208.44 um (60,826 um^2), and a utilization of 54.6% by the plan's definition (standard cells,
taps and macros over the core).

Changes for the next run
~~~~~~~~~~~~~~~~~~~~~~~~

Four changes answer the fourth run's failures. Each was tried only at the stage named here, and none
has been through a whole run.

.. list-table::
   :header-rows: 1

   * - failure
     - change
     - tried at
     - result
   * - routing, two M4 spacing faults
     - box SRAMs two rows apart (``da60552``)
     - floorplan
     - boxes 0.576 um apart, no row in the gaps
   * - drc, M6.W.2
     - six rows of cuts in the M5 to M8 via stacks (``7eb5280``)
     - floorplan and power grid
     - M6 via shapes over 0.64 um: 2,186 of 4,703 before, none after (tallest 0.444 um)
   * - clocks, TAP clock slew
     - leaf buffer for the TAP update registers (``404322b``)
     - tree stage on the fourth run's placed database
     - 220.7 ps before and 23.6 ps after at TT with placement parasitics, hold buffers unchanged at 4,556
   * - electrical, slew
     - ``SLEW_MARGIN = 20`` (``a33bbbb``)
     - not tried
     -

The IR drop has no change yet, and the fewer cuts in the via stacks add resistance to the grid.

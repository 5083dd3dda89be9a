Seventh run
===========

``make layout`` on a fresh clone of ``d6a5f5c`` with an empty ``build/``. It carries the reset change
(``runs/rtl_reset_change.rst``) and the flow settings taken from the sixth run: a 25 ps hold margin
(``runs/hold_spread.rst``), a fanout limit of 64 and the extraction's M5 to M7 RC
(``runs/slew_causes.rst``), and M2 and M3 global-route adjustments of 0.60 and 0.45
(``runs/trial_route_layers.rst``). Its first tree stage hung two line-buffer SRAMs on a late leaf and
stopped its hold repair at -76.9 ps. The run was stopped in detailed routing and restarted from the
tree stage at ``b534b83`` with the SRAM feed chosen by arrival (``runs/trial_sram_feed.rst``). Synthesis,
floorplan and placement were kept by their stamps.

.. code-block:: text

   synthesis                67788 cells
   placement repair         [INFO RSZ-0038] Inserted 111 buffers in 62 nets.   (38 fanout violations)
   tree                     [INFO RSZ-0032] Inserted 12090 hold buffers.
                            final | ... | -11.144 | -540.321 | u_cfg_regs.write_word[7]$_DFF_P_/D
   global route             M2 39.00%  M3 32.29%  M4 27.83%  M5 13.57%  M6 17.90%  M7 2.65%, overflow 0
                            setup  final | ... |  0.311 | ... | u_line_buffer.u_address_gate.u_icg/ENA
                            hold   final | 0 | 673 | 0 | +0.1% | 25.003 | 0.000 | u_nms_unit.s4_inter[16]$_DFF_P_/D
   detailed route           [INFO DRT-0199]   Number of violations = 0.
                            Took 12051 seconds: detailed_route ...   Peak memory: 38136448KB
                            Total wire length = 704887 um.
   chains (make scan-report) scan_chains PASS 16 chains, 12434 flops, lengths 777 to 778, 256 lockup latches

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - tree (restarted)
     - 9 min
   * - global route and repair
     - 22 min
   * - detailed route, 8 threads
     - 3 h 27 min, of which about 5 min held for an ECO trial's route
   * - fill and final report, GDS
     - 7 min

The flow's final report skips timing (``SKIP_REPORT_METRICS = 1``), so the run has no slack figure after
global routing. The flow's own drop analysis at the slow corner read 10.86%. It uses its own power and
layer resistances, and only sign-off's ``ir`` counts. Neither the ECO stage nor sign-off has run on the
result: the next step is ``make signoff`` in this clone at the landed commit, which keeps every stage up
to GDS. The chain count grew by four flops, the two frame-toggle stages of the reset change for each
toggle. ``layout_routed.png``, ``layout_final.png`` and ``scan_chains.rst`` come from this run.

Sixth run: filled supply mesh and buffered SRAM clocks
=====================================================

``make signoff`` on a fresh clone of commit ``53af4f9`` with an empty ``build/``. Against the fourth
run it carries the two-row gap between the box SRAMs, six cut rows in the M5 to M8 stacks, the TAP leaf
buffer, slew repair 20% under the Liberty limit, a buffer at each SRAM clock pin
(``fifth_run_tree.rst``) and the filled M8/M9 mesh with tighter M5 pairs over the SRAMs
(``trial_grid.rst``). The flow took 4 h 15 min to GDS, the whole sign-off run 36 min and the own
checks 4 min, 4 h 54 min in all.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 4 min 0 s
     - 
   * - floorplan and grid
     - 1 min 25 s
     - 191 PDN-0110 warnings (no via where an M4 macro stripe ends at the core edge, or where an SRAM M5
       pair ends 80 nm into an M8 strap); 72 in the fourth run
   * - placement and scan
     - 12 min 53 s
     - 16 chains, 12,430 flops, 256 lockup latches; slew repair at 20% margin found 20 nets and
       inserted 43 buffers
   * - clock trees
     - 5 min 4 s
     - SRAM clock buffers fed from leaves 19.5 to 100.7 um away; worst hold before repair -68.3 ps, 5,809
       hold buffers, no legalization failure
   * - global route
     - 13 min 31 s
     - no overflow; WNS -66.0 ps on the five AXI4-Lite reset-gate outputs only; hold +15.0 ps after 347
       buffers
   * - detailed route
     - 3 h 30 min 45 s
     - 0 violations, 711,636 um of wire, 840,984 vias, 37.6 GB peak on 8 threads
   * - fill, final report and GDS
     - 7 min 22 s
     - 

Detailed routing took 25 minutes longer than in the fourth run (3 h 5 min 34 s). Its first pass left
nearly the same violations (25,692 against 25,917), most of them on M2, and the passes after it ran
about 25% slower. The doubled M5 to M8 stacks are a likely cause, which was not tested. The two M4
spacing faults at the box SRAMs are gone.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25692.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Recheck             16   4797      0   2719      0    463      0     75      0     16      0      0
   Short                0   2439     67    539     14    279     10    114      7    106      2      5
   eolKeepOut           0   7653      0    767      0    548      0    162      0     16      0      3
   [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

The verdict is SIGNOFF FAIL with 23 checks passed, and the own checks all pass. The IR drop now meets
its limit, and the clock slew, routing and DRC misses of the fourth run are gone. Those four checks
fail only because their rows in ``signoff/pending`` had nothing left under them, and the rows are now
removed.

.. code-block:: text

   FAIL  ir           2 of 4 items passed, 2143 s
           fail pending/drop/VDD: nothing fails under the pending row dethead:ir:drop/VDD: remove the row
           note: static, with ideal supplies: VDD at the 120 points of power.sources; VSS at the 120 points of power.sources
   SIGNOFF FAIL dethead (not signed off): 23 passed; failed: routing, ir, drc, slack, clocks; open: electrical

.. list-table::
   :header-rows: 1

   * - item
     - fourth run
     - sixth run
   * - IR drop, VDD
     - 55.4 mV (7.91%)
     - 14.15 mV (2.02%), at ``u_payload_store.u_p0``
   * - IR drop, VSS
     - 34.9 mV (4.98%)
     - 8.97 mV (1.28%), at (43.7, 209.5)
   * - clock slew at TT
     - 218.8 ps on the TAP seed and mask registers
     - pass
   * - routing
     - 2 M4 spacing faults at the box SRAMs
     - pass
   * - DRC, sampled windows
     - 207 M6.W.2 and 23 V7.M7.EN.1 markers
     - pass
   * - slew over 320 ps, SS / TT / FF
     - 92 pins, worst 381 ps
     - 41 / 16 / 90 pins, worst 343.5 ps at SS and 335.4 ps at FF
   * - setup, register paths at SS
     - +27.2 ps
     - +11.5 ps (``u_axis_in.address_q[2]`` to the line-buffer address clock gate)
   * - setup, AXI4-Lite reset-gate outputs at SS
     - -64.9 ps
     - -65.1 ps
   * - setup, shift and tap at SS
     - +189.4 ps
     - +176.9 ps
   * - hold at FF
     - +2.9 ps
     - -1.3 ps on one endpoint
   * - wire length
     - 714,758 um
     - 711,637 um
   * - power at TT
     - 97.8 mW
     - 97.8 mW

The one hold miss is a core_clk to cfg_clk path, which the flow left at +15.0 ps after global
routing:

.. code-block:: text

   Startpoint: u_axis_out.frame_error_toggle$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_cfg_regs.error_toggle_last$_DFF_P_ (rising edge-triggered flip-flop clocked by cfg_clk)
                                           0.2767   data required time
                                          -0.2753   data arrival time

The slew misses sit on nets that the flow repaired at placement and global routing and that detailed
routing lengthened. Both are left for a scripted ECO stage on the routed database, which is not written
yet. The AXI4-Lite paths are the conflict of two limits that stands in ``signoff/pending``.

With the updated ``signoff/pending``, ``signoff run signoff/dethead.toml --only
slack,electrical,clocks,routing,drc,ir`` on the same database gave:

.. code-block:: text

   OPEN  electrical   13 of 25 items passed, 415 s
   OPEN  slack        74 of 84 items passed, 418 s
   PASS  clocks       38 of 38 items passed, 1056 s
   PASS  drc          3 of 3 items passed, 1287 s
   PASS  routing      6 of 6 items passed, 1671 s
   PASS  ir           2 of 2 items passed, 2250 s

The own checks on the final database: 16 chains of 776 to 777 flops with 256 lockup latches, shift
clean through all 16 in 801 cycles, BIST through the TAP done in 2,704 core cycles with no errors on
13 macros, SLVT 9.0% of 76,535 placed logic cells, floorplan clean and the four-state reset check
passed.

Not checked
-----------

The DRC deck ran on 132 of the 660 windows, as sign-off samples them. The drop was judged with the
SRAM power that the locked limits add to the Liberty figures (``trial_grid.rst``). Current density
in the new mesh was not checked. ``signoff.csv`` still holds the fourth run's figures, since this run was not written with ``--record``.

First full run, stopped in global routing
=========================================

``make layout`` at commit ``971a0c9`` with the scan stitching, the designed clock trees and the bump
feed of the following commit, and with the 12 um weight channels of the placement trials. The run
placed, stitched and built the trees, and was stopped in global routing because it did not converge.

Scan and clock trees
--------------------

.. code-block:: text

   scan chains: 16, flops: 12430, lockup latches: 256
   SRAM clock pins held out of the tree: 13
   mean arrival before balancing: core_clk 412.3 ps, cfg_clk 264.4 ps
   cfg_clk root delayed by 6 buffers of 22.8 ps
   mean arrival after balancing: core_clk 412.3 ps, cfg_clk 408.7 ps
   [INFO RSZ-0046] Found 4396 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8282 hold buffers.

The hold buffers (1.8% of the area) sit mostly on shift paths between neighbouring flops and on the
SRAM inputs, whose views ask for about 50 ps of hold. After the tree the worst setup paths were the five
AXI4-Lite outputs behind the ``cfg_rst_n`` gates (-501 ps, the conflict of locked limits listed in the
README) and two clock-gate enables in ``axis_in`` that follow ``s_axis_tvalid`` (-28.5 and -5.7 ps).
These were read with OpenSTA on the tree's database at the slow corner, with placement parasitics.

Global routing
--------------

The flow's global router derates every layer by 25% (the platform's setting) and spent 30 extra
iterations on overflow, about a minute each, then took the non-default rule off a clock net and started
again. The run was stopped there. The same database routed alone, with five congestion iterations,
showed where the overflow was:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             1376786        386225           28.05%             0 /  3 / 25
   M4             1058267        256564           24.24%             2 /  0 / 10
   M5             1249650        162667           13.02%             0 /  3 / 19
   M6             1039897        170764           16.42%             3 /  0 / 58
   M7             1131463         33245            2.94%             0 /  2 / 18
   Total          6883251       1332404           19.36%             6 /  8 / 131

Of the 90 overflowing routing cells, 84 lie in the channel between W4 and W5 (x = 180 to 210 um, y = 160
to 210 um), 56 of them at its south mouth (y = 160 to 170 um), and the other 6 in the channel between W2
and W3. At the mouth the ``rd_out`` pins of two macros leave the channel together toward the MAC band. The line-buffer channels, whose pins
spread over a taller edge, showed none.

.. list-table::
   :header-rows: 1

   * - weight channels, west to east
     - weight row width
     - north-edge room for the AXI4-Lite pins
     - result
   * - 12, 12, 12 um
     - 235.5 um
     - 33.4 um
     - 131 overflow (standalone, 5 iterations)
   * - 20, 20, 20 um
     - 259.5 um
     - 9.4 um
     - pin placement failed (117 pins, 97 slots, PPL-0111)
   * - 12, 16, 20 um
     - 247.5 um
     - 21.4 um
     - next run

The plan lets trial placement set the channel widths, and the outline stays the same. A uniform 20 um
left too little of the north edge between the weight row and the keep-out for the AXI4-Lite pins, so
the channels widen toward W4 and W5, where most of the overflow was. No detailed routing, GDS or sign-off
came from this run.

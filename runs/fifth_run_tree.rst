Fifth run, stopped in the tree stage
====================================

``make signoff`` on a fresh clone of commit ``9bf2b97``, which added to the fourth run the two-row gap
between the box SRAMs, six cut rows in the M5 to M8 stacks, the TAP leaf buffer and slew repair 20%
under the Liberty limit. Synthesis, floorplan and placement passed. The tree stage stopped in its
closing detailed placement:

.. code-block:: text

   [INFO RSZ-0046] Found 3723 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -210.459 | -145723.891 | u_line_buffer.bank[3].u_sram.u_macro/we_in
       final |       3 |     361 |            0 |    +2.2% | -132.552 |  -1853.190 | u_line_buffer.bank[3].u_sram.u_macro/addr_in[2]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR DPL-0036] Detailed placement failed.

Cause
-----

The SRAM clock pins are held out of the tree builder's view and hung on the register tree afterwards.
Each was hung on the leaf net of the sink nearest to its pin. The new placement made the clock gate of
another bank the nearest sink of line-buffer bank 3 (68 um away, against its own ``read_pending``
register at 43 um in the fourth run), so that SRAM was clocked from a leaf across the channel. Hold
repair then stacked buffers at its inputs until 53 of them could not be legalized.

Taking the leaf whose buffer stands nearest, rather than the nearest sink, did not help: the nearest
leaf buffers stand 74 to 108 um from the line-buffer clock pins, which sit at the macros' outer
corners. OpenSTA on the tree stage of this placement, at the fast corner with placement parasitics:

.. code-block:: text

     6   81.3   16.5   51.6  174.1 ^ clkbuf_leaf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
               365.0  161.2  335.4 ^ u_line_buffer.bank[0].u_sram.u_macro/clk (fakeram7_256x256)
                             -64.8   slack (VIOLATED)

Fix
---

Each SRAM clock pin now gets a BUFx12 of its own beside it, fed from that leaf (commit ``f1cae7c``).
On the same placement:

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - arrival at bank 0 clock pin (FF)
     - hold at bank 0 ``wd_in[62]``
     - worst core hold before repair
   * - leaf net of the nearest sink
     - 
     - 
     - -210.5 ps (bank 3)
   * - leaf net whose buffer is nearest
     - 335.4 ps, 365 ps slew
     - -64.8 ps
     - -237.5 ps (bank 0)
   * - own buffer fed from that leaf
     - 232.7 ps, 15.7 ps slew
     - +37.9 ps
     - -75.4 ps (kept-box SRAM)

The fourth run started hold repair at -84.7 ps. Setup and hold after repair, routing and the rest of
the run were not reached on this placement.

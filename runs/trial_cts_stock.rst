Clock tree trial with stock settings
====================================

``make cts`` on the placed database of ``trial_placement_48`` (commit ``cb64563``), with the flow's own
clock tree and repair settings and no project hook. The run was made to see where the stock tree
stands before the tree is designed, and it decided that it must be.

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 242 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 202 sinks.
   [INFO RSZ-0046] Found 4766 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 15010 hold buffers.

   Clock core_clk
    665.70 source latency u_nms_unit.dec_pending$_SDFF_PN0_/CLK ^
   -352.88 target latency u_box_decode.u_cg_e1.u_icg/CLK ^
   --------------
    340.82 setup skew

   cts final report_wns
   wns max -323.95

The tool put the 13 macros and the clock gates on a separate macro tree and balanced the register
branches behind 259 clock gates only coarsely, so the core clock arrives 341 ps apart at the flops.
Hold repair then spent 15,010 buffers (about a fifth of the placed cells) and setup fell from +59.8 ps
to -324 ps. The configuration clock shows 184 ps of skew and the TCK tree 197 ps.

The next tree follows the closing notes of the sign-off tool's help for ASAP7: the macro clock pins hang
on the register tree, clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``), the port
budgets are re-read from the mean clock arrival after the tree (``SKIP_CTS_REPAIR_TIMING`` and a
``POST_CTS_TCL`` that sources the SDC and repairs), and hold is repaired with a margin at the fast
corner. The core and configuration trees must also be balanced against each other, because their
crossing is timed as one core period. No routing was run on this database.

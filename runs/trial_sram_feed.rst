SRAM clock feed chosen by arrival
=================================

The seventh run's tree stage (``make layout`` on a fresh clone of ``d6a5f5c``) ended its hold repair
with RSZ-0064 at -76.9 ps and a hold TNS of -4.38 ns, after 10,624 hold buffers. Its repair had
started at -149.6 ps and -91.7 ns, all on the inputs of the line-buffer SRAMs:

.. code-block:: text

   u_line_buffer.bank\[0\].u_sram.u_macro clock buffered from clknet_leaf_31_core_clk_regs, 89.4 um away
   u_line_buffer.bank\[1\].u_sram.u_macro clock buffered from clknet_leaf_31_core_clk_regs, 82.2 um away
        0 |  0 |     0 |  0 |  +0.0% | -149.581 | -91705.883 | u_line_buffer.bank[1].u_sram.u_macro/addr_in[1]
    final |  0 | 10624 |  0 |  +3.9% |  -76.934 |  -4384.788 | u_line_buffer.bank[1].u_sram.u_macro/addr_in[7]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The flow hangs each SRAM clock buffer on the leaf net whose driver stands nearest. In the sixth run the
nearest leaf of banks 0 and 1 belonged to the tree's clock-gate level. In the seventh run it was a leaf
of the register level, at the end of an 81 ps branch with 241 ps of slew in the placement estimate.
The SRAMs' address and data registers sit behind ``u_line_buffer.u_address_gate``, on the early level.
OpenSTA on the tree database at the fast corner put the SRAM clock pin at 383 ps and the launching
register's clock pin at 211 ps.

Trial
-----

``flow/scripts/cts_post.tcl`` was changed to time the built tree first and to choose, for each SRAM,
the leaf within 110 um whose arrival plus 0.5 ps/um of feed comes closest to the mean clock arrival of
the registers in the SRAM's input fan-in (``get_fanin -startpoints_only``). The tree stage was rerun
alone on the seventh run's placement, 4 threads.

.. list-table::
   :header-rows: 1

   * - Feed choice
     - Hold before repair (WNS / TNS)
     - Endpoints
     - Hold buffers
     - Hold after repair (WNS / TNS)
   * - nearest leaf (seventh run)
     - -149.6 ps / -91.7 ns
     - 12,803
     - 10,624
     - -76.9 ps / -4.38 ns
   * - arrival of the launching registers (trial)
     - -48.4 ps / -12.2 ns
     - 11,362
     - 12,090
     - -11.1 ps / -0.54 ns

The trial moved banks 0 and 1 to ``clknet_leaf_0_core_clk`` and every weight-store SRAM to a leaf of
the clock-gate level. Its worst hold was then on ``u_cfg_regs.write_word`` and ``write_data`` behind the
AXI4-Lite input ports, at -11 ps, which both versions leave to the repair after global routing. The
buffer count follows the 25 ps margin over about 11,000 endpoints rather than the SRAM inputs.

The seventh run's repair after global routing, from its own tree, reached +22.7 ps of hold (RSZ-0064
again, 25 ps asked) and -0.4 ps of setup. Its detailed route was then held for an ECO trial, so the run
was stopped and restarted from the tree stage with the changed feed, at the cost of about 12 minutes.
Setup of the SRAM read paths under the new feed was not measured in the trial.

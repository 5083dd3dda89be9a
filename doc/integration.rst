=========================
dethead integration notes
=========================

dethead is a hard block of 293.98 x 210.6 um with its pins on all four edges and its supply on M8 and
M9. It takes the head-tower output of the NPU on the west edge, sends detections to the DMA on the
east edge, is configured through AXI4-Lite on the north edge and is tested through a TAP and sixteen
scan chains on the south edge. The ports and registers are given in the dethead interface
specification, and the design, clocking, resets and floorplan in the dethead design specification.

Clocks
======

.. list-table::
   :header-rows: 1

   * - pin
     - to provide
   * - ``core_clk``
     - 1.06 GHz (943 ps) in functional and BIST use, 100 MHz in scan test
   * - ``cfg_clk``
     - ``core_clk`` divided by two in the SoC clock controller, with its rising edges aligned at the
       block pins with every other rising edge of ``core_clk``, 100 MHz in scan test
   * - ``tck``
     - up to 50 MHz, asynchronous to the other clocks

The block times the paths between ``core_clk`` and ``cfg_clk`` as single-cycle paths of 943 ps and
has no synchronizer between them. The SoC must therefore deliver the two clocks as a synchronous pair,
balanced at the pins like two branches of one tree. The AXI4-Lite interface is timed on ``cfg_clk`` at
the block boundary.

Resets
======

Each of ``core_rst_n``, ``cfg_rst_n`` and ``trst_n`` can be asserted asynchronously, alone or with the
others, and released in any order. The core and configuration flops reset synchronously, so
``core_clk`` and ``cfg_clk`` must run while their reset is low, and each reset must stay low for the
minimum length given under Resets in the design specification. ``trst_n`` acts without ``tck``. No handshake completes on a port from the cycle in
which its reset pin falls. A core reset keeps the registers and the weights, and a configuration reset
lets a running frame finish but clears ``CTRL.ENABLE``, so software must set it again.

Port budgets
============

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - share of the period outside the block
   * - stream input from the NPU
     - west
     - 425 ps of 943 ps
   * - stream output to the DMA
     - east
     - 380 ps of 943 ps
   * - AXI4-Lite and ``irq``
     - north
     - 943 ps, half the ``cfg_clk`` period
   * - TAP and scan
     - south
     - 5 ns, half the 10 ns shift period

The budgets assume a BUFx4 driving each input and 5 fF on each output. ``irq`` is a registered level
on ``cfg_clk``.

Scan test
=========

Scan mode is a bit in the TAP. A tester selects SCAN_MODE (IR 0x8) and shifts in 1, which bypasses the
reset synchronizers so that the reset pins act directly during capture. With ``core_clk`` and
``cfg_clk`` at 10 ns, ``scan_en`` high shifts the sixteen chains from ``scan_in[i]`` to
``scan_out[i]``, and ``scan_en`` low captures. The scan flops have only an inverted output, so each
chain inverts at each flop. The ordered chain description that comes with the block lists the flops
of each chain with its inversion and the lockup latches. The TAP flops and the first stages of the
synchronizers are not scanned. After the test, ``trst_n`` clears scan mode and a core and a
configuration reset return the block to functional use.

Memory BIST
===========

BIST runs at speed on ``core_clk`` with the core out of reset. A tester starts it through the TAP:

1. select MBIST_CTRL (IR 0x9) and shift in start = 1 with a seed and a macro mask, usually 0 to test
   all macros,
2. wait at least 2,600 core cycles, or poll the done bit,
3. select MBIST_STATUS (IR 0xA) and shift out its 329 bits, then check done = 1 and pass = 1.

A complete run from TAP reset to the last status bit takes about 11,000 core cycles. A start that
arrives during a frame waits until that frame's trailer has been sent.

A run overwrites all macros, including the weights. After a run the block refuses frames and sets
``STATUS.BIST_LOCK``. Functional use then needs a core reset followed by a reload of all 384 weight
words through WEIGHT_DATA and WEIGHT_CMD.

The TAP has no boundary scan. Any instruction other than IDCODE, SCAN_MODE, MBIST_CTRL and MBIST_STATUS
selects BYPASS, including 0x0.

Keep-out
========

The 20 x 20 um square at the northeast corner of the block is kept free for the SoC's process and
temperature monitor. The block places no cell or macro there and routes no signal on M1 to M7 over
it. Its power mesh on M8 and M9 crosses the square.

Power
=====

The block takes its supply from bumps on a 50 um grid with VDD and VSS alternating as a checkerboard.
The block's IR analysis places them at (25 + 50i, 25 + 50j) um from the lower-left corner of the
outline, with VDD where i + j is even, 12 bumps for each rail, and the SoC bump map must match these
sites. The mesh carries about 12 mA a bump. The static drop inside the block is signed off at 2.4% per
rail at the stride-8 workload, which is 3% at 1.25 times that workload. The SoC's own drop adds to it.

Hand-off views
==============

The block is delivered as GDS, a LEF abstract, Liberty timing models, the final netlist, SPEF and the
SDC of each mode, together with the ordered chain description and the register and TAP maps of the
interface specification. The SRAM timing views are typical only, so any timing figure that involves
a macro is an estimate.

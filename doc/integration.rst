=========================
dethead integration notes
=========================

dethead is a hard block of 293.976 x 210.6 um with its signal pins on all four edges and its supply on
M8 and M9. It takes the head-tower output of the NPU on the west edge, sends detections to the DMA on
the east edge, is configured through AXI4-Lite on the north edge and is tested through a TAP and
sixteen scan chains on the south edge. The ports, registers and TAP are given in the dethead interface
specification, and the design, clocking, resets and floorplan in the dethead design specification.

These notes describe release 1.2. The figures of the scan chains, the clock latency at SS and the
BIST run come from its twelfth run (``make signoff`` with ``--record`` on ``4cd6460``, signed off at
``fe77488``) and the own checks run on its final database. The figures of section Power, the FF
columns of the latency table and the mean clock arrival table are release 1.0's, from its ninth run
(``make signoff`` with ``--record`` at ``0db2799``). Section Hand-off views names its own sources.

Outline and pins
================

The die is 293.976 x 210.6 um with its origin at the lower-left corner, and the core is 291.816 x
208.44 um at an offset of 1.08 um. Every signal pin is a 0.024 x 0.084 um rectangle on the outline,
on M4 on the west and east edges and on M5 on the north and south edges. The positions are pin centres
along the edge, in um from the origin.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 24 50

   * - edge
     - layer
     - pins
     - positions (um)
     - ports
   * - west
     - M4
     - 135
     - y = 87.084 to 116.268
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``, ``s_axis_tuser``
   * - east
     - M4
     - 131
     - y = 84.204 to 158.412
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
   * - north
     - M5
     - 117
     - x = 250.668 to 271.884
     - ``s_axil_*``, ``irq``, ``cfg_clk``, ``cfg_rst_n``
   * - south
     - M5
     - 41
     - x = 160.140 to 198.540
     - ``core_clk``, ``core_rst_n``, ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``, ``tdo_en``,
       ``scan_en``, ``scan_in``, ``scan_out``

The LEF abstract gives each pin's exact place. It blocks M1 to M7 over the whole outline and leaves M8
and M9 to the supply pins, so the SoC routes no signal over the block below M8. M8 and M9 carry no
signal wire inside the block.

Keep-out
--------

The 20 x 20 um square from (273.976, 190.6) to (293.976, 210.6), at the northeast corner, is kept free
for the SoC's process and temperature monitor. The block places no cell or macro there and routes no
signal on M1 to M7 over it. In the LEF abstract the square lies under the same M1 to M7 obstruction as
the rest of the block. The supply straps on M8 and M9 cross it.

Power
=====

VDD and VSS are pins on M8 and M9 only. Each layer holds 2 um straps in VDD and VSS pairs every
6.25 um, horizontal on M8 and vertical on M9, across the whole core.

.. list-table::
   :header-rows: 1

   * - net
     - M9 straps, centred at x (um)
     - M8 straps, centred at y (um)
   * - VDD
     - 7.75 + 6.25k, 46 straps from 7.75 to 289.0
     - 7.75 + 6.25k, 33 straps from 7.75 to 207.75
   * - VSS
     - 4.75 + 6.25k, 47 straps from 4.75 to 292.25
     - 4.75 + 6.25k, 33 straps from 4.75 to 204.75

The bumps stand on a 50 um grid at (25 + 50i, 25 + 50j) um from the origin, for i = 0 to 5 and j = 0 to
3, with VDD where i + j is even and VSS elsewhere, 12 bumps for each rail. Each bump column has a VSS
strap 1.5 um to its left and a VDD strap 1.5 um to its right. The block's IR analysis takes each bump
as a 16 um pad fed at five points 3 um apart on each M9 strap of its own rail under it, so the SoC bump
map must match these sites. The mesh is sized for about 12 mA a bump.

The static drop is signed off at 2.4% of 0.7 V per rail at the power of the stride-8 workload, which
is 3% at 1.25 times that workload. The SoC's own drop adds to it.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - VDD drop
     - 14.17 mV (2.02%), at (284.5, 11.9)
   * - VSS drop
     - 9.71 mV (1.39%), at (197.9, 171.2)
   * - power at TT
     - 97.9 mW, of which 85.4 mW in the 13 SRAMs
   * - SRAM power assumed in the drop
     - 85.4 mW, each macro at its Liberty power plus the figure of the locked limits

The design specification budgets the 13 SRAMs at 46.5 mW, each accessed every cycle. The drop above
was computed with the higher 85.4 mW and meets the limit with either figure. Both are estimates, as
the SRAM views are typical only.

Of the 83,963 placed logic cells, 8.5% are SLVT (7.2% of their area), against a limit of 35%
(``make slvt-share``).

Clocks
======

.. list-table::
   :header-rows: 1

   * - pin
     - to provide
   * - ``core_clk``
     - 1.06 GHz (943 ps) in functional and BIST use, 100 MHz (10 ns) in scan test
   * - ``cfg_clk``
     - ``core_clk`` divided by two in the SoC clock controller, with its rising edges aligned at the
       block pins with every other rising edge of ``core_clk``, 100 MHz in scan test with its rising
       edges aligned with those of ``core_clk``
   * - ``tck``
     - up to 50 MHz (20 ns), asynchronous to the other clocks

The block times the paths between ``core_clk`` and ``cfg_clk`` as single-cycle paths of 943 ps and has
no synchronizer between them. The SoC must therefore deliver the two clocks as a synchronous pair,
balanced at the pins like two branches of one tree.

Insertion delay and skew
------------------------

The figures below are the own clock-tree check (``make clock-tree``) on the final database, with
sign-off's extraction and without the OCV derates.
Latency counts from the clock pin of the block to the clock pin of each register or SRAM. Skew is the
spread of the group.

.. list-table:: Clock latency at the sinks in ps
   :header-rows: 1

   * - clock, sinks
     - SS min to max
     - SS mean
     - SS skew
     - FF mean, release 1.0
     - FF skew, release 1.0
   * - ``core_clk``, 12,336 registers
     - 355 to 516
     - 417
     - 160
     - 232
     - 70
   * - ``core_clk``, 13 SRAMs
     - 332 to 424
     - 382
     - 92
     - 215
     - 67
   * - ``cfg_clk``, 613 registers
     - 425 to 519
     - 442
     - 94
     - 240
     - 36
   * - ``tck``, 390 registers
     - 144 to 269
     - 222
     - 125
     - 126
     - 61

Each SRAM clock buffer is fed from the leaf whose arrival matches the registers that drive the SRAM's
inputs. At SS the SRAM pins sit 35 ps before the registers' mean on average. In release 1.0 the
weight SRAMs sat 60 to 85 ps before it and the line-buffer SRAMs of banks 2 and 3 24 ps after it.
The port budgets below
count from sign-off's mean arrival, which is a few ps lower than the check's mean because sign-off
takes the midpoint of early and late arrival.

Port budgets
============

Each interface may use the share of the period below outside the block. The budgets count from the
mean arrival of the port's clock at the block's registers, midway between early and late, as sign-off
measures it on the routed block. The minimum delays are 0 from the same arrival, so the SoC must hold
each input until the clock has reached the registers, and each output can change as soon as it has.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - share of the period outside the block
   * - stream input from the NPU
     - west
     - ``core_clk``
     - 425 ps of 943 ps
   * - stream output to the DMA
     - east
     - ``core_clk``
     - 380 ps of 943 ps
   * - AXI4-Lite and ``irq``
     - north
     - ``cfg_clk``
     - 943 ps, half the 1,886 ps period
   * - TAP
     - south
     - ``tck``
     - 5 ns on ``tms``, ``tdi``, ``tdo`` and ``tdo_en``; ``tdo`` and ``tdo_en`` change on the falling
       edge
   * - scan
     - south
     - ``core_clk``
     - 5 ns, half the 10 ns shift period

.. list-table:: Mean clock arrival at the registers in ps, release 1.0 (sign-off, every mode)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 384
     - 284
     - 228
   * - ``cfg_clk``
     - 408
     - 299
     - 237
   * - ``tck``
     - 212
     - 154
     - 123

The budgets assume a BUFx4 driving each input and 5 fF on each output. ``irq`` is a registered level
on ``cfg_clk``.

Resets
======

``core_rst_n`` and ``cfg_rst_n`` are sampled on both edges by a synchronizer of three flops on their
own clock, so the clocks must run while a reset is low. ``trst_n`` resets the TAP directly. The three
resets can be asserted and released in any order, alone or together.

.. list-table::
   :header-rows: 1

   * - pin
     - minimum low time
     - ports while low
   * - ``core_rst_n``
     - 7 ``core_clk`` cycles
     - ``s_axis_tready`` and ``m_axis_tvalid`` low from the third or fourth core edge after the fall
       until the core raises them after the release
   * - ``cfg_rst_n``
     - 3 ``cfg_clk`` cycles
     - the AXI4-Lite ready and valid outputs low from the third or fourth configuration edge after the
       fall, outstanding transfers dropped, ``irq`` low within five configuration cycles
   * - ``trst_n``
     - 20 ns
     - ``tdo_en`` low, TAP in Test-Logic-Reset

A handshake may still complete in the first three edges after a pin falls, and the domain leaves
reset three or four edges after the pin rises. An access offered in the first cycle after the release
completes normally. A core reset keeps the SRAM contents, and ``WEIGHT_CMD`` answers SLVERR while
``STATUS.CORE_RESET`` reads 1. The effect of each reset on each domain and the derivation of the
lengths are in the dethead design specification, section Resets.

Modes
=====

The block has four timing modes, and each needs the following from the SoC or the tester.

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 12 36

   * - mode
     - clocks
     - ``scan_en``
     - scan mode
     - other pins
   * - func
     - ``core_clk`` 943 ps, ``cfg_clk`` 1,886 ps, ``tck`` up to 50 MHz or stopped
     - 0
     - 0
     - ``trst_n`` low, or the TAP idle with SCAN_MODE left at 0
   * - mbist
     - as in func
     - 0
     - 0
     - core out of reset, ``tck`` running for the TAP sequence of the interface specification,
       section Test access port
   * - shift
     - ``core_clk`` and ``cfg_clk`` 10 ns with aligned rising edges, ``tck`` held low
     - 1
     - 1
     - ``trst_n`` high and ``tms`` low, so that scan mode holds, and functional inputs steady
   * - tap
     - as in shift for the capture cycles, ``tck`` 20 ns for TAP access
     - 0
     - 1
     - functional inputs steady, ``trst_n`` high, ``core_rst_n`` and ``cfg_rst_n`` high unless a
       pattern tests them

Scan test
=========

All core and configuration flops are SDFHx1 scan flops in sixteen chains from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 5 hold 793 flops and chains 6 to 15 hold 792, 12,678 in all, with 259
lockup latches (``make scan-report``). The scan flops have only a QN output, so each one inverts.

Test sequence
-------------

1. Hold ``scan_en`` low and run the TAP from Test-Logic-Reset to Run-Test/Idle with ``trst_n`` high.
   Load the instruction SCAN_MODE (0x8), shift a 1 into its one-bit data register and pass Update-DR,
   where the falling ``tck`` edge sets scan mode. Return to Run-Test/Idle and stop ``tck`` low with
   ``tms`` low.
2. Raise ``scan_en`` and run ``core_clk`` and ``cfg_clk`` together at 10 ns. Each rising edge shifts
   every chain by one flop, and 793 edges load or unload the longest chain.
3. Lower ``scan_en`` and give the capture edges on both clocks. Then raise ``scan_en`` again to unload
   the result while the next pattern is loaded.
4. After the last pattern, assert ``trst_n`` to clear scan mode, and apply a core and a configuration
   reset and load the weights again before functional use, since shift and capture can write the
   SRAMs.

``scan_in`` must be stable from at most 5 ns after a rising shift edge until the next one, and
``scan_out`` is valid at most 5 ns after each rising edge. ``scan_en`` has the same 5 ns budget into the
clock gates and scan flops. In the shift and tap modes ``core_rst_n`` and ``cfg_rst_n`` are the
synchronous reset of every flop of their domain and the D input of the reset copies, and a capture
pattern may toggle them. Each must be stable from at most 5 ns after a rising shift or capture edge of
its clock until the next one, and its setup and hold are checked. ``trst_n`` is the TAP's
asynchronous reset in these modes as well.

``tck`` must not toggle while ``scan_en`` is high. The TAP's own clock gates take ``scan_en`` as their
test enable, so a ``tck`` edge would then move the TAP's shift stages and load the instruction register
and the BIST seed and mask from them. Scan mode stays set until ``trst_n``, Test-Logic-Reset or a write
of 0 through SCAN_MODE.

Capture
-------

In scan mode each reset synchronizer is bypassed, so ``core_rst_n`` and ``cfg_rst_n`` act directly as
the synchronous resets of their domains during capture. The seven handshake outputs (the five
AXI4-Lite ready and valid outputs, ``s_axis_tready`` and ``m_axis_tvalid``) take the reset state from
copies of the synchronizer's third stage, which take the pin at their D input in scan mode, so each
gate follows its pin one capture edge after its domain. A pattern that tests a reset must expect
these outputs to fall and rise one edge after the domain.

Every clock gate is an ICGx1 cell with ``scan_en`` on its SE input. While ``scan_en`` is high all
gates pass the clock. With ``scan_en`` low, a gate passes the capture edge only when its functional
enable, computed from the loaded state, is 1, and its latch takes that enable while the clock is low.
The flops behind a closed gate keep their loaded value. The chain description names the gate of every
flop, so a test generator can model each gate with its latch.

The TAP flops, the three stages of each reset synchronizer, the two stages of each BIST handshake
synchronizer and the two synchronizers in ``cfg_regs`` that sample the core's reset and its delayed
copy ``toggle_rst_n`` are not on the chains. The four copies of the third stage
(``u_core_reset_west``, ``u_core_reset_east``, ``u_cfg_reset_north`` and ``u_cfg_reset_bvalid``) are
scan flops on the chains, with the reset pin at their D input in capture. The TAP flops hold while
``tck`` is stopped. The reset synchronizer stages sample the reset pins, so they stay out of reset
through shift and capture unless a pattern drives a reset pin low. The synchronizers in ``cfg_regs``
sample scan flops of the core, so a test generator must model them. The core-side stages
of the BIST request sample the TAP's request, which stays 0 unless a BIST run is started, so they hold
0 through shift and capture. The SRAMs are outside the chains and are tested by the memory BIST.

Chain description
-----------------

``scan_chains.tsv`` lists every chain in shift order, one element a row, from its ``scan_in`` port to
its ``scan_out`` port. It is traced from the final database by the same script as the scan report, and
the gate-level shift simulation of the final netlist reads its chain lengths and parities from this
file. A line starting with ``#`` names the database it was traced in.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - column
     - content
   * - chain
     - 0 to 15
   * - position
     - 0 for the ``scan_in`` port, then 1, 2, ... in shift order up to the ``scan_out`` port
   * - kind
     - ``scan_in``, ``flop``, ``lockup``, ``buffer``, ``inverter`` or ``scan_out``
   * - instance
     - instance name in the flat netlist without Verilog escapes, or the port name
   * - cell
     - library cell, for example ``SDFHx1_ASAP7_75t_L`` or ``DLLx1_ASAP7_75t_L``
   * - clock
     - clock port behind the element (``core_clk`` or ``cfg_clk``), for flops and lockup latches
   * - branch
     - clock-gate output or clock port that clocks the element, with ``~`` for an inverted clock
   * - inverts
     - 1 where the element inverts the chain data (every scan flop and inverter)
   * - polarity
     - number of inversions, modulo 2, between ``scan_in`` and the data input of the element; on the
       ``scan_out`` row the parity of the whole chain
   * - flop
     - the flop's number along the chain, 1 nearest ``scan_in``

A flop stores the bit at ``scan_in`` XOR its polarity. In a chain of n flops, the bit applied before
shift edge c ends in flop n - c + 1 after n edges. On unload the value of flop k appears at
``scan_out`` after n - k further edges, XOR the chain parity XOR the flop's polarity. A lockup latch
(DLLx1, transparent low, instance ``scan_lockup_<chain>_<position>``) stands wherever a chain passes to
another clock branch. It runs on the branch of the flop before it and passes the data half a shift
cycle later.

Memory BIST
===========

BIST runs at speed on ``core_clk`` with the core out of reset and is started and read through the TAP.
The instruction codes, the MBIST_CTRL and MBIST_STATUS registers, the start, poll and read sequence and
its length are given in the interface specification, section Test access port. From the start to the
done flag a run took 2,704 core cycles with no errors on the 13 macros (``make bist-tap`` on the final
netlist), against a limit of 50,000.

A run overwrites every tested macro, including the weights. A masked macro is not accessed, keeps its
contents and reports zeros. After a run the block refuses frames and sets
``STATUS.BIST_LOCK``. Functional use then needs a core reset followed by a reload of all 384 weight
words through WEIGHT_DATA and WEIGHT_CMD. The core reset leaves the results, which MBIST_STATUS
shows until ``trst_n`` or the next start.

Hand-off views
==============

``make handoff`` writes the views from the final database into ``build/handoff/`` and reads each one
back in the tool that consumes it.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``dethead.gds``
     - merged layout stream, the SRAM layouts included
   * - ``dethead.lef``
     - abstract with the pins, the M1 to M7 obstruction and the VDD and VSS pins on M8 and M9
   * - ``lib/dethead_SS.lib``, ``_FF``, ``_TT``
     - timing models of the func mode, one corner each
   * - ``lib/dethead_SS_early.lib``, ``_FF_early``, ``_TT_early``
     - early timing models of the same corners, for min analysis
   * - ``dethead.v``
     - netlist of the final layout without fill, tap and decap cells, for timing and simulation
   * - ``dethead.physical.v``
     - the same netlist with every physical cell, for LVS and layout tools
   * - ``spef/dethead.SS.spef``, ``_TT``, ``_FF``
     - parasitics of each extraction corner, as read by sign-off
   * - ``sdc/dethead.MODE.CORNER.sdc``
     - the constraints of each mode and corner as read by sign-off, in ns and fF
   * - ``scan_chains.tsv``
     - the ordered chain description

The SDC files name internal pins as reference points of the port budgets, so they apply to the flat
netlist with its SPEF and not to the models. They begin with ``set_units -time ns -capacitance fF``.
OpenSTA only compares that line with the units of the first library it has read, which are ps for
ASAP7, so an OpenSTA session must run ``set_cmd_units -time ns -capacitance fF`` before ``read_sdc``.

The models are written by OpenSTA's ``write_timing_model`` from sign-off's func-mode constraints
without any ``set_driving_cell``, one corner per session, with sign-off's parasitics. A driving cell on
a clock port would be counted into every arc and then again by the SoC's own clock driver. The models
apply no on-chip-variation derate, so the SoC should close its timing to the block on the flat netlist
with the SPEF, and use the models for planning, with the derates' margin added.

``write_timing_model`` writes a single clock-to-output arc for both the early and the late path. Each
handshake gate takes its reset state from a copy of the synchronizer's third stage on the clock net of
the port's register, so both inputs of the gate start at a register of the same clock through the same
kind of cells, and a single arc can serve a gated output as well as any registered one.

Each corner also has an early model for min analysis, which a top reads as the min library beside
the delivered model as the max library (in OpenSTA, ``read_liberty -max lib/dethead_SS.lib`` and
``read_liberty -min lib/dethead_SS_early.lib``). In both models the clock-to-output tables of the
output pins are measured at the ports. ``write_timing_model`` builds such a table from the table of
the cell that drives the port and gives the pin the capacitance of the whole output net, which leaves
out the resistance of the net between the driver and the port and takes the late path only. The
hand-off therefore times the block flat once for each load point of the tables, with every output
port loaded by that point's external load and without derates, and writes the latest arrival and
slew at the port, counted from the clock edge at the clock pin, into the delivered model and the
earliest into the early model. The output net is then inside the tables, so each output pin carries
0 fF and a top's own load is the table index. The tables have the load as their only axis and hold
for an ideal clock edge at the clock pin, as the func-mode constraints set no clock transition. The
input pins, their checks and the clock pins are as ``write_timing_model`` wrote them and equal in both
models, each under its own library name (``dethead_SS`` and ``dethead_SS_early``).

The figures of the models come from release 1.1's runs (first ECO's record, section Model
comparison, and run record Hand-off views, section TT and the second load), except that of the reset
pins, which comes from release 1.0's ninth run (run record Hand-off views, section Ninth run).
Through models as ``write_timing_model`` writes them, the handshake outputs differ from flat hold by
21.1 to 23.9 ps at SS, the spread of every registered output. The models as handed off read within
0.2 ps of flat timing at SS and FF with the derates out of both, within 0.1 ps at TT, and within
0.8 ps at SS and FF with 20 fF on every output. The reset pins are apart and differ by up to 408 ps,
since their bound counts no clock latency while the model keeps the latency inside its arcs.

The SRAM timing views are typical only, so every timing figure that involves a macro is an estimate.

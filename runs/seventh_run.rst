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
layer resistances, and only sign-off's ``ir`` counts. The chain count grew by four flops, the two
frame-toggle stages of the reset change for each toggle. ``layout_routed.png``, ``layout_final.png`` and
``scan_chains.rst`` come from this run.

First sign-off
--------------

``make signoff`` with ``--record`` in the same clone at ``8110cd6`` kept every stage up to GDS by its
stamp, ran the ECO stage with swaps only and signed off its block. The verdict was SIGNOFF FAIL with 24
checks passed. Setup and hold passed in every mode, so the reset-gate output paths and the FF hold path
of the sixth run are gone.

.. code-block:: text

   FAIL  slack        84 of 87 items passed
         fail pending/output_setup/func/*: nothing fails under the pending row ...: remove the row
         fail pending/output_setup/mbist/*: nothing fails under the pending row ...: remove the row
         fail pending/hold/*: nothing fails under the pending row dethead:slack:hold/*: remove the row
   OPEN  electrical   21 of 25 items passed
         fail slew/func/SS: 1 pins over; worst u_axis_in.word_q[200]$_DFF_P_/D 0.3204 ns (at most 0.32)
   FAIL  clocks       34 of 38 items passed
         fail slew/func/TT: 121.98 ps (at most 60), u_line_buffer.bank[2].u_sram.read_pending$_DFF_P_/CLK;
              1 of 13088 pins over
   figures: setup_slack_ns=0.041365 hold_slack_ns=0.006894 wire_length_um=7.0489e+05 power_mw=97.753
            ir_drop_pct=2.02 clock_skew_ns=0.127

.. list-table::
   :header-rows: 1

   * - figure
     - sixth run
     - seventh run, first sign-off
   * - setup, worst mode, SS
     - -65.1 ps (reset-gate outputs)
     - +41.4 ps
   * - hold, worst mode, FF
     - -1.3 ps
     - +6.9 ps
   * - data slew over 320 ps
     - 41 pins at SS, 16 at TT, 90 at FF
     - 1 pin at SS, 0.4 ps over
   * - clock slew over 60 ps at TT
     - none
     - 1 pin, 122.0 ps
   * - IR drop, VDD
     - 2.02%
     - 2.02%

The one slew pin was left by a fault in the ECO stage. It looked up each miss pin by its report name with
``findITerm``, which misses every pin of a bused register, since odb keeps their brackets escaped, and
went on to the next pin without a word. The stage now finds the pin through OpenSTA, and stops if it
can't (``f95a875``). Run again on the same block it swapped the driver of the pin, ``_077083_``, from
``INVx1_ASAP7_75t_R`` to ``_L``, and left no slew miss at either corner.

The clock-slew pin is a register of the line buffer's bank 2 wrapper that the tree builder hung on the
level-2 net ``clknet_2_0_0_core_clk_regs`` together with seven leaf buffers, 99 um from the net's
driver. It was on that net from the tree stage's database on. No other
register sits on a net with two or more tree buffers farther than 5 um from its driver. The nearest leaf
buffer of its tree is 66 um away, and the SRAM feed of its own bank 37 um. The ECO stage now moves a
register from such a net to the sink net of the same tree whose driver is nearest, when that is under
half the distance, and routes both nets again (``6bfa353``). The move put it on ``sram_clock_76793_y``
and took the stage's FF hold from +9.4 to +6.9 ps. Its route runs the detailed router over the whole
block with every other net held: 42 GB and four threads.

The route of the moved register's two nets ran the detailed router over the whole block, since it has
no option to work in an area. With every other net held it took 42 GB on four threads, and the first
pass alone 1 h 43 min, ending with 1,525 markers, most against held shapes. It was stopped ten minutes
into the second pass. The ECO stage now reports such a register and moves it only with
``ECO_REROUTE=1`` (``a55d643``).

.. code-block:: text

   route 1: 4 nets routed, 85492 held
   [INFO DRT-0267] cpu time = 00:45:23, elapsed time = 00:11:22, memory = 42045.46 (MB)   (pin access)
   [INFO DRT-0199]   Number of violations = 1525.
   [INFO DRT-0267] cpu time = 06:44:58, elapsed time = 01:42:37, memory = 42644.34 (MB), peak = 43572.64 (MB)

The cause is now met at the tree stage, before routing: ``cts_post.tcl`` moves a register from a net
with two or more tree buffers to the nearest sink net of its tree, under the same rule. The tree stage
alone, run on the seventh run's placement in a build of its own with four threads, moved the same
register to its bank's SRAM feed, 38.8 um away, and otherwise ended as the seventh run's did.

.. code-block:: text

   register u_line_buffer.bank\[2\].u_sram.read_pending$_DFF_P_ moved from branch net
     clknet_2_0_0_core_clk_regs, 99.0 um from its driver, to sram_clock_76793_y, 38.8 um
   registers moved off branch nets: 1
   setup final | ... |  3.686 | -5529.7 | ... | u_axis_in.u_skid_gate.u_icg/ENA       (seventh run: the same)
   [INFO RSZ-0032] Inserted 12069 hold buffers.                                     (seventh run: 12090)
   hold  final | ... | -11.144 | -538.049 | u_cfg_regs.write_word[7]$_DFF_P_/D        (seventh run: -11.144)

No run from the tree stage through routing and sign-off has been made with it.

Second sign-off
---------------

At ``a55d643`` the ECO stage ran again in the same clone with the lookup fixed and the register left
in place: two swaps, no slew miss at either corner in its own timing, and the register reported.

.. code-block:: text

   swap _077069_ INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L for slew at slow on u_axis_in.word_q[214]$_DFF_P_/D, -9.59 to 0.00 ps
   swap _077083_ INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L for slew at slow on u_axis_in.word_q[200]$_DFF_P_/D, -0.41 to 0.00 ps
   clock u_line_buffer.bank[2].u_sram.read_pending$_DFF_P_/CLK left on clknet_2_0_0_core_clk_regs, 99.0 um from
     its driver, slew 133.7 ps: a move to sram_clock_76793_y needs ECO_REROUTE=1
   eco without new metal: 2 swaps, 0 misses left

Its block was signed off twice, side by side on seven cores each: ``signoff run
signoff/dethead.toml`` and ``signoff run signoff/dethead.toml --release``. A first try of both in
one run stopped at once, since sign-off writes the record only in a run of its own.

.. code-block:: text

   OPEN  clocks       34 of 38 items passed
         fail slew/func/TT: 121.98 ps (at most 60), u_line_buffer.bank[2].u_sram.read_pending$_DFF_P_/CLK;
              1 of 13088 pins over [open: ...]
   PASS  electrical, slack, drc, lvs, routing, ir, power, mutants, ... (27 checks)
   SIGNOFF OPEN dethead (not signed off): 27 passed; open: clocks
   release run:
   FAIL  rtl          5 of 6 items passed
         fail registers: 275 of 13324 registers' next states differ from the RTL: u_box_decode.e2_y_room[10], ...
   SIGNOFF FAIL dethead (not signed off): 26 passed; failed: rtl, clocks

Setup (+41.4 ps at SS) and hold (+6.9 ps at FF) are as in the first sign-off, and the data slew passes
at every corner. The worst paths of func mode in sign-off's reports (slack in ns, start, end):

.. code-block:: text

   setup, SS   0.0414  u_cand_list.g_bank[0].u_bank.out_score[1]   u_cand_list.g_bank[1].u_bank.out_score[11]
               0.0429  u_score_unit.cand_score[0]                  u_cand_list.g_bank[0].u_bank.score[12][3]
   hold, FF    0.0069  scan_in[7]                                  u_line_buffer.scoreboard[29].busy[9]
               0.0104  scan_in[10]                                 u_mac_array.low_q[5]
               0.0104  u_score_unit.box_dist[3][13]                u_payload_store.u_p0.u_macro/wd_in[61]

The own checks and the hand-off views of ``make signoff`` ran on the same block
afterwards, and every own check passed: 16 chains of 777 to 778 flops with 256 lockups, shift
through all 16 in 802 cycles, BIST through the TAP in 2,704 core cycles with no errors, SLVT 5.8% of
83,537 cells, the floorplan, the four-state reset check and the clock trees (core_clk registers 388 ps
mean and 129 ps skew at SS, SRAM pins 338 ps and 90 ps).

The release run's ``rtl`` check listed 34 registers of ``u_box_decode`` (``e2_y_room``, ``e4_y1``,
``e4_y2``) as differing and 241 without a partner, and 22 points undecided. The ordinary run's
``rtl`` check on the same block and netlist passed 7 of 7, with 13 points left to random cycles.
Why the two results differ was not looked into here. The folders were read later, and
``runs/eighth_run.rst`` gives what they show.

Eighth run
==========

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of ``97283bc`` with an empty ``build/``, the
closing run of the closure. Its flow differs from the seventh run's only at the tree stage, which now
moves a register that the tree builder hung on a branch net to the nearest sink net of its tree
(``3b0405c``, ``901528f``). Synthesis, floorplan and placement came out bit for bit as in the seventh
run (the placed database's SHA-1 begins ``7ecd73e5`` in both). The row of the clock pin was taken out
of ``signoff/pending`` at ``d598eef``, once the tree stage had made the move, and the clone was brought
to that commit before its sign-off began. Only records, documents and ``signoff/pending`` changed in
between.

.. code-block:: text

   tree           register u_line_buffer.bank\[2\].u_sram.read_pending$_DFF_P_ moved from branch net
                    clknet_2_0_0_core_clk_regs, 99.0 um from its driver, to sram_clock_76793_y, 38.8 um
                  [INFO RSZ-0032] Inserted 12069 hold buffers.
   global route   M2 38.99%  M3 32.22%  M4 27.82%  M5 13.57%  M6 17.91%  M7 2.70%, overflow 0
                  hold  final | 0 | 681 | 0 | +0.1% | 25.004 | 0.000 | u_cfg_regs.write_data[23]$_DFF_P_/D
   detailed route [INFO DRT-0199]   Number of violations = 19460.   (first pass)
                  [INFO DRT-0199]   Number of violations = 0.
                  Took 11323 seconds: detailed_route ...   Peak memory: 38544128KB
                  Total wire length = 705055 um.
   ECO stage      eco before slow: setup 38.4 ps, hold 16.2 ps, slew over the limit at 3 pins, capacitance at 0
                  swap _077069_ INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L for slew at slow on
                    u_axis_in.word_q[214]$_DFF_P_/D, -8.21 to 0.00 ps
                  eco without new metal: 1 swaps, 0 misses left

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan and placement
     - 21 min
   * - tree
     - 9 min
   * - global route and repair
     - 20 min
   * - detailed route, 8 threads
     - 3 h 10 min
   * - fill and final report, GDS
     - 8 min
   * - ECO stage with its extraction and final report
     - 18 min

The ECO stage found no register on a branch net this time, so no move waited for ``ECO_REROUTE=1``.
The first pass of detailed routing left 19,460 markers against the seventh run's 19,588, and the route
ended clean after seven passes in 11,323 s against 12,051 s.

Sign-off
--------

``make signoff`` signed off the ECO stage's block with ``--record``, and ``signoff run
signoff/dethead.toml --release -j 6 --out build/signoff/release`` ran beside it on the same block.
The record run gave SIGNOFF FAIL with 26 checks passed and ``rtl`` failed. Every other check passed,
``clocks`` among them, so the clock pin of the seventh run is gone.

.. code-block:: text

   PASS  clocks       38 of 38 items passed
   PASS  slack        84 of 84 items passed
   PASS  ir           2 of 2 items passed
   FAIL  rtl          5 of 6 items passed, 3728 s
         fail registers: 282 of 13324 registers' next states differ from the RTL: u_box_decode.e2_y_room[10], ...
         note: 75 registers of the RTL have no partner: u_conv_seq.following_window[1], ...
   SIGNOFF FAIL dethead (not signed off): 26 passed; failed: rtl; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults, record

The release run on the same block gave SIGNOFF PASS, with 28 checks passed and ``record`` compared
with the figures that the record run had just written:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 4737 s
         note: not a full proof: 13 of 41887 compare points rest on 20000 random cycles
               (u_box_decode.e1_cx[0], u_box_decode.e1_cx[1], u_box_decode.e1_cy[1] and 10 more)
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS dethead: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The two runs differ in ``rtl`` alone. The record run's folder holds both optimised readings, its items
have no random runs, and its points are 36 differing registers (``e2_y_room``, ``e4_y1``, ``e4_y2``),
246 without a partner and 14 undecided (the collars' ``error_3`` and ``u_nms_unit.s2_width_raw``,
``s2_height_raw`` and ``s6_hit``). The release run's folder holds the written readings and the
optimised ``read_verilog`` one, and its points are the 13 of the seventh run's ordinary run. Across
the four runs of the seventh and eighth runs, ``rtl`` failed in exactly the two whose folder holds the
optimised ``read_slang`` reading. Why a run takes that reading is not known, so the verdict of ``rtl``
on this RTL is not repeatable, and the block is not counted as signed off. ``lock`` is N/A in both
because the clone has no copy of the locked limits beside it; the project's copy was compared with
them before the run and is equal.

.. list-table::
   :header-rows: 1

   * - figure
     - seventh run, second sign-off
     - eighth run
   * - setup, SS (func, mbist / shift, tap)
     - +41.4 / +212.5 ps
     - +38.4 / +202.0 ps
   * - hold, FF
     - +6.9 ps
     - +7.4 ps
   * - clock slew, worst pin
     - 122.0 ps at TT (limit 60)
     - 32.8 ps
   * - placed cells
     - 83,537
     - 83,521
   * - wire
     - 704,888 um
     - 705,056 um
   * - IR drop, VDD / VSS
     - 2.02% / 1.28%
     - 2.02% / 1.30%
   * - power at TT
     - 97.75 mW
     - 97.75 mW
   * - bench, nine runs
     - 31.6 s
     - 42.1 s, beside the release run

The worst paths of func mode (slack in ns, endpoint, start):

.. code-block:: text

   setup, SS   0.0384  u_cand_list.g_bank[0].u_bank.score[11][2]   u_score_unit.cand_score[0]
               0.0388  u_cand_list.g_bank[0].u_bank.score[11][0]   u_score_unit.cand_score[0]
   hold, FF    0.0074  u_line_buffer.scoreboard[29].busy[9]/SI      scan_in[7]
               0.0089  u_line_buffer.bank[3].u_sram.u_macro/we_in   u_line_buffer.we_q[3]
               0.0099  u_mac_array.low_q[5]/SI                      scan_in[10]

The bench took 42.1 s with two sign-off runs on the host (a load of about 24 on 15 cores), over the
40 s aimed at, and the tool noted it.

Own checks and hand-off views
-----------------------------

``make signoff`` then ran the own checks and ``make handoff`` on the same block, and ended at 00:28
after 5 h 37 min. It exited with status 2 because the sign-off verdict was FAIL. Every own check passed:

.. code-block:: text

   scan_chains PASS 16 chains, 12434 flops, lengths 777 to 778, 256 lockup latches
   shift PASS 16 chains of 778 flops at most, 802 shift cycles
   bist PASS 2704 core cycles from start to done, no errors on 13 macros
   slvt PASS 5.8% of 83521 placed logic cells are SLVT, limit 35%
   check_floorplan: floorplan clean
   XCHECK PASS: no control output unknown after reset
   clock_tree PASS core_clk, cfg_clk, tck at SS, TT, FF: every register and SRAM clock pin reached by a propagated clock, tree wires extracted
   own checks: 0 failed

.. code-block:: text

   clock     corner sinks      count     min     max    mean    skew   offset
   core_clk  SS     register   12090   351.3   479.2   394.0   127.9
   core_clk  SS     sram          13   311.0   396.8   345.2    85.8    -48.8
   cfg_clk   SS     register     608   390.6   476.4   408.8    85.8
   tck       SS     register     390   121.5   246.9   219.4   125.4

Every hand-off view was built from the final database and each read-back check passed (layout,
Liberty at SS, TT and FF, netlist and SPEF, GDS).

The rtl check's two paths and a recode
--------------------------------------

The seventh run's release run failed ``rtl`` on a block whose ordinary run passed it. The tool's
folders of the two runs show the difference in method. The ordinary run read the RTL by
``read_slang`` and by ``read_verilog`` as written, proved all but 13 compare points and left those
to 64 random runs of 20,000 cycles. The release run ran no random cycles, and read the RTL twice
more, optimised by ``synth -run coarse:fine`` and ``opt -full``. Its list of points was written after
the optimised ``read_slang`` reading, and its count of 275 failing registers is the 34 that differ
plus the 241 without a partner. The counterexample file holds no case.

The 13 undecided points are all in ``u_box_decode``: the low two bits of the box centres ``e1_cx``
and ``e1_cy``, their copies ``e2_*`` and ``e3_*``, and bit 1 of the room differences. A centre is
``{..., 1'b1} << (level + 2)``, so these bits are 0 in every reachable state, and so are the low three
bits of ``frame_width`` and ``frame_height``. In the flow's netlist ``e1_cx[0]`` is a flop with a
synchronous clear. The 34 differing registers (``e2_y_room``, ``e4_y1``, ``e4_y2``) are fed by them.

A recode of ``box_decode`` was tried in a scratch clone: the frame sizes, centres, room and excess
registers leave out their always-zero low bits, and the full-width values are wires with zeros
appended. ``signoff run --only rtl`` cannot take ``--release`` (``SIGNOFF ERROR: a release runs every
check: drop --only``), so the ordinary ``rtl`` check stood in, on each clone's floorplan database
(``-D variant`` pointing at a copy of ``2_floorplan.odb``):

.. list-table::
   :header-rows: 1

   * - RTL
     - rtl check
     - registers proved
     - points left to random cycles
   * - as in the seventh run
     - PASS, 815 s
     - 12,864 of 12,877
     - 13, the same as in the seventh run
   * - recoded
     - PASS, 525 s
     - 12,832 of 12,832
     - none

With the recode the check is a full proof. The bench passed on the recoded RTL with the same figures
(378 cycles a location, 1,149 NMS cycles, 11,310 BIST cycles), the four-state reset check passed, and
a scratch testbench found no output difference between the two versions in 20,000 random cycles.
Whether it makes the verdict of ``rtl`` repeatable is not known: that needs runs on a block built
from the recoded RTL. The seventh run's release list also holds points outside ``u_box_decode`` (160
``check_lfsr`` bits of the MBIST collars, ``u_conv_seq.need`` and ``next_window``,
``m_axis_tdata[127]`` without a partner, and ``u_nms_unit.s2_width_raw``, ``s2_height_raw`` and
``s6_hit`` undecided), which the recode does not touch. They may come only from the optimised
readings that the undecided points set off, but that was not shown. The recode is an RTL change and is
not in this run.

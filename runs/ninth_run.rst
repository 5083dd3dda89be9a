Ninth run
=========

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of ``2d98794`` with an empty ``build/``, the
first run from synthesis with the ``box_decode`` change after freeze (design review R13): the frame
sizes, box centres and their room and excess differences leave out of their registers the low bits
that are 0 in every reachable state. Its purpose is the ``rtl`` check, whose verdict on the old RTL
depended on the reading that a run took (eighth run).

Stop at global route
--------------------

The first attempt stopped in the global-route stage, 38 minutes in. ``repair_design`` buffered a long
net from a gate in the channel between weight banks 4 and 5 to two buffers in the channel between
banks 2 and 3, and placed its buffer along the route, over weight banks 3 and 4:

.. code-block:: text

   [INFO RSZ-0038] Inserted 177 buffers in 90 nets.
   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   [INFO DPL-0035]  wire22636
   [ERROR DPL-0036] Detailed placement failed.

   wire22636 BUFx6f_ASAP7_75t_L at (158.760, 209.520) um
   u_weight_store.bank[3] 128.830 to 162.080 um, bank[4] 162.080 to 195.330 um, both 162.720 to 209.520 um

The two banks abut, so the pair is 66.5 um wide and 46.8 um tall without a channel. The legalizer's
default reach is 500 sites and 100 rows, 27 um each way, and the nearest row was 30 um to the west and
47 um to the south. In the eighth run no buffer landed there. The stage now legalizes with a reach of
60 um, which reaches a row from any point over the macros (``flow/scripts/route_legalize.tcl``, sourced
with the layer settings). On the same database a legalization with that reach moved the buffer 33.3 um
into the channel at x = 126.0 um and failed on nothing. The run was restarted at ``8448443``; the flow
stamps kept synthesis, floorplan, placement and the tree, and redid global route and all after it.

Flow
----

.. code-block:: text

   synthesis      Chip area for module '\dethead': 30647.240740   (eighth run 30602.698840)
   tree           registers moved off branch nets: 0
                  [INFO RSZ-0032] Inserted 11916 hold buffers.
   global route   M2 38.88%  M3 32.62%  M4 27.87%  M5 13.93%  M6 17.92%  M7 2.44%, overflow 0
                  [INFO DPL-0005] Max displacement: +/- 1111 sites horizontally, +/- 222 rows vertically.
                  max displacement           33.2 u
                  setup final | ... |    0.636 |    -5591.5 |        0.0 |      0 | u_line_buffer.u_address_gate.u_icg/ENA
                  hold  final | 0 | 796 | 0 | +0.2% | 25.006 | 0.000 | u_nms_unit.s4_tsum_carry[28]$_DFF_P_/SI
   detailed route [INFO DRT-0199]   Number of violations = 19824.   (first pass)
                  [INFO DRT-0199]   Number of violations = 0.       (seventh pass)
                  Took 12093 seconds: detailed_route ...   Peak memory: 38648820KB
                  Total wire length = 708528 um.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan, placement and tree
     - 28 min
   * - first global route, to the stop
     - 10 min
   * - global route and repair, restarted
     - 25 min
   * - detailed route, 8 threads
     - 3 h 23 min
   * - fill and final report, GDS
     - 9 min
   * - ECO stage with its extraction and final report
     - 17 min
   * - sign-off (``--record``)
     - 55 min

The ECO stage found nothing to repair and made no swap:

.. code-block:: text

   eco before slow: setup 9.3 ps, hold 4.4 ps, slew over the limit at 0 pins, capacitance at 0
   eco before fast: setup 254.6 ps, hold 5.0 ps, slew over the limit at 0 pins, capacitance at 0
   eco without new metal: 0 swaps, 0 misses left

Sign-off
--------

``make signoff`` signed off the ECO stage's block with ``--record`` at ``0db2799``, to which the clone
was brought during detailed routing. The commits after ``8448443`` change only the testbench, its
cases and their generator, and records, and the flow stamps kept every stage. The run gave SIGNOFF PASS with 27 checks
passed. ``rtl`` is now a full proof, and its folder holds the optimised ``read_verilog`` reading as
well as the two written ones:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 3293 s
         registers: 13086 of 13086 registers' next states proved equal to the RTL
   PASS  slack        84 of 84 items passed, 1158 s
   PASS  clocks       38 of 38 items passed, 2637 s
   PASS  mutants      2 of 2 items passed, 3206 s
   PASS  ir           2 of 2 items passed, 3216 s
   SIGNOFF PASS dethead: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is N/A because the clone has no copy of the locked limits beside it. The project's copy was
compared with them by content after the run (``rsync -n -c``) and is equal.

.. list-table::
   :header-rows: 1

   * - figure
     - eighth run
     - ninth run
   * - rtl, registers proved
     - 13,324 listed, 282 failing (record run)
     - 13,086 of 13,086
   * - setup, SS (func, mbist / shift, tap)
     - +38.4 / +202.0 ps
     - +9.3 / +216.2 ps
   * - hold, FF
     - +7.4 ps
     - +8.7 ps
   * - clock slew, worst pin
     - 32.8 ps
     - 43.4 ps
   * - placed cells
     - 83,521
     - 83,963
   * - SLVT share
     - 5.8%
     - 8.5%
   * - wire
     - 705,056 um
     - 708,528 um
   * - IR drop, VDD / VSS
     - 2.02% / 1.30%
     - 2.02% / 1.39%
   * - power at TT
     - 97.75 mW
     - 97.91 mW
   * - bench, nine runs
     - 42.1 s, beside the release run
     - 36.7 s, beside the release run

``signoff run signoff/dethead.toml --release -j 6 --out build/signoff/release`` ran beside it on the
same block from 06:38 to 07:55 and gave SIGNOFF PASS, with ``record`` compared with the figures that
the record run had just written:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 4535 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS dethead: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The worst paths of func mode (slack in ns, endpoint, start):

.. code-block:: text

   setup, SS   0.0093  u_weight_store.bank[1].u_sram.u_macro   u_mbist_ctrl.u_march_64x256.element[0]
   hold, FF    0.0087  u_box_decode.e6_x2[6]/SI                 scan_in[4]
               0.0092  u_mac_array.accumulator[12].value[3]/SI  scan_in[11]

The setup margin is thinner than in the eighth run. The worst path ends at a weight macro's input,
whose clock pin arrives 79 ps before the registers' mean at SS (clock-tree figures below), and the
SRAM's timing view is typical only, so the figure is an estimate.

Own checks and hand-off views
-----------------------------

Every own check passed on the final database:

.. code-block:: text

   shift PASS 16 chains of 776 flops at most, 800 shift cycles
   bist PASS 2704 core cycles from start to done, no errors on 13 macros
   slvt PASS 8.5% of 83963 placed logic cells are SLVT, limit 35%
   clock_tree PASS core_clk, cfg_clk, tck at SS, TT, FF: every register and SRAM clock pin reached by a propagated clock, tree wires extracted
   own checks: 0 failed

The chain report gives 16 chains of 775 to 776 flops, 12,414 in all, with 255 lockup latches.

.. code-block:: text

   clock     corner sinks      count     min     max    mean    skew   offset
   core_clk  SS     register   12069   344.7   474.8   391.8   130.0
   core_clk  SS     sram          13   306.9   416.3   347.1   109.4    -44.7
   cfg_clk   SS     register     608   392.2   495.1   414.4   102.9
   tck       SS     register     390   119.8   241.5   218.0   121.7

First ECO on release 1.0
========================

Release 1.1 takes the reset state of the handshake gates from copies of a third reset stage beside them
(design specification, section Handshake gates). The RTL change is ``eco/eco1.patch``, which ``make
eco1-source`` applies to a copy of the 1.0 sources in ``build/eco1/src``. The layout change is
``eco/eco1.tcl``, run by ``make eco1-layout`` on 1.0's signed-off database (the ECO stage's block,
``eco/6_final.odb``) in the flow variant ``eco1``. Every figure below was taken on the ninth run's
database, copied unchanged into the build folder, since the 1.0 flow's inputs have not changed since
``0db2799`` (``scripts/flow_stamps.py`` kept every stage).

The change
----------

The script adds 20 cells and changes the pins of 13 existing nets. It puts each new cell on the cell it
stands beside and lets the legalizer take it to the nearest free sites, with every other cell locked
and the fill out. The copies and their inverters land 0.16 to 3.02 um from the cells they match.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - cells
     - placed beside
     - function
   * - ``u_core_reset_sync.u_third``, ``u_cfg_reset_sync.u_third`` (DFFASRHQNx1, two TIEHIx1 each)
     - the second stage
     - third stage, root of the domain's reset tree. The scan-mode mux that took the second stage
       takes the third
   * - ``eco1_core_third_d``, ``eco1_cfg_third_d`` (INVx1)
     - the second stage
     - inverts the second stage into the third, whose QN then has the pin's polarity
   * - ``eco1_*_settled_mux`` (AOI21x1) and ``eco1_*_settled_inv`` (INVx1)
     - the second stage
     - the copies' D input: the second stage, or the pin in scan mode
   * - ``u_core_reset_west.u_flop``, ``u_core_reset_east.u_flop`` (DFFHQNx1, RVT)
     - the handshake register of ``s_axis_tready`` and ``m_axis_tvalid``, on its clock net
     - copy of the core's third stage
   * - ``u_cfg_reset_north.u_flop`` (LVT), ``u_cfg_reset_bvalid.u_flop`` (RVT)
     - the register of ``s_axil_awready`` and ``s_axil_wready``, and that of ``s_axil_bvalid``
     - copies of the configuration side's third stage
   * - ``eco1_*_reset_*_inv``
     - the inverter of the handshake branch, of the same kind (INVx1, INVx2 for the four gates of the
       north copy)
     - drives pin B of the gates

The flavours of the copies were chosen on placement estimates with the derates left out. A copy of the
handshake register's own flavour (LVT) reached its gate 25 to 30 ps before the handshake register did at
SS on ``m_axis_tvalid``, ``s_axis_tready`` and ``s_axil_bvalid``, whose registers carry more load on QN.
With RVT copies there, the two inputs of every gate arrive within 7.6 ps of each other at SS and FF
(``eco1_summary.rpt``, A through the handshake register, B through the copy):

.. code-block:: text

   eco1 slow m_axis_tvalid rise: A max 647.1 A min 626.9 B max 644.2 B min 628.0
   eco1 slow s_axil_bvalid fall: A max 599.6 A min 581.7 B max 592.0 B min 577.8
   eco1 fast s_axis_tready fall: A max 444.3 A min 431.5 B max 435.5 B min 425.2

The new registers' paths, on the same estimates, have setup slack of 665 ps or more and hold slack of
27.3 ps or more at FF (``u_cfg_reset_sync.u_third/D``).

Checks on the placed change
---------------------------

With the route left out, the script's placement and fill steps (as of ``286e68f``, whose own search
for free sites placed every copy and inverter where the legalizer now does) wrote the changed database, in which
only the 33 changed nets have no wires, and sign-off read it through a copy of the configuration
pointed at it (``--only frozen,equiv,structure,crossings``). The fill under the new cells (25 cells)
is left out and 26 fill cells fill the gaps beside them. ``filler_placement`` is not used, because it
takes out and replaces all 150,246 fill cells of the block.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 63 s
   PASS  crossings    12 of 12 items passed, 157 s
   PASS  frozen       5 of 5 items passed, 228 s
   PASS  equiv        6 of 6 items passed, 235 s

``equiv`` proved the changed netlist equal to the patched RTL as synthesized by ``make eco1-synth``.
The frozen check gave 20 cells added and none removed, resized or moved, and the configuration's
goals on those three figures passed. Its first run failed on the ``except`` list of the new cells,
which matched no change, since added cells change none of the kept items. The list is gone. After the legalizer took over the placement, the frozen check on the new placed
database passed again (5 of 5 items, 20 cells added, none removed, resized or moved).

Route trials
------------

The plan asks for a trial route of the change's nets on 1.0's database first, with the ordinary
incremental route. The stage clears the wires of the 33 nets that the change touches (every net of a new
cell, the two second-stage outputs, the five clock leaf nets that gain a register, the old reset nets
of the gates, the scan-mode select and the two pin-and-select nets), runs ``global_route
-start_incremental`` and ``-end_incremental``, then ``detailed_route`` with the flow's settings on eight
threads.

First trial, with the fill in place. The router's first pass took 56 min 14 s with a peak of 41.2 GB and
ended with 1,586 markers, most of them M1 and M2 spacing. The wire grew by 176 um to 708,704 um. The run
was stopped 2 min into the second pass.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1586.
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5
   Metal Spacing      621    866      7      0      1      0      0
   Short                0     22     20      0      3      0      1
   [INFO DRT-0267] cpu time = 07:10:34, elapsed time = 00:56:14, memory = 39285.86 (MB), peak = 41195.73 (MB)

Second trial, with the fill taken out for the route and put back after it, as the flow does. The first
pass counted the same markers at the same points (620 at 40%, 1,586 at its end), so the fill was not
their cause. The second pass took 52 min 38 s and left 1,492, with the M1 spacing markers unchanged
and those on M2 down by two. The third pass stopped after 4 min on a pin of a net that the change does
not touch:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1492.
   Viol/Layer          M1     M2     M3
   Metal Spacing      621    864      1
   Short                0      6      0
   [INFO DRT-0267] cpu time = 06:46:32, elapsed time = 00:52:38, memory = 37818.75 (MB), peak = 39706.38 (MB)
   [ERROR DRT-1231] Pin u_payload_store.u_p0.rdata_reg\[3\]$_DFF_P_/SI does not have access point

The stage would clear that net's wires and route again, but a further route of an hour or more a pass
on markers that the router does not reduce was not started, and the trial was stopped at 2 h 16 min.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 16 34

   * - trial
     - first pass
     - second pass
     - peak memory
     - end
   * - fill in place
     - 56 min 14 s, 1,586 markers
     - stopped after 2 min
     - 41.2 GB
     - stopped by hand
   * - fill out
     - 65 min 32 s, 1,586 markers
     - 52 min 38 s, 1,492 markers
     - 39.7 GB
     - DRT-1231 in the third pass, stopped

Both trials ran on eight threads, the second beside bench and mutant runs on four. Neither finished.

The markers keep the same count and layers through every pass, and the router does not clear them. The
router's own checker (``drt::check_drc``) on 1.0's final database, unchanged but for the fill taken
out, found 946 markers in 8 min 28 s with 39.9 GB, almost all on M2 to M5. They are in 1.0's routed
block as the router reads it back and not caused by the change. Sign-off's routing check passed on the
same block.

.. code-block:: text

   318 Lef58EolKeepOut M2      82 Metal Spacing M2      20 Lef58SpacingEndOfLine M2
   241 Lef58EolKeepOut M3      57 Metal Spacing M3      28 Corner Spacing M3
    54 Lef58EolKeepOut M4      29 Lef58EolKeepOut M5    16 Min Width M3 and M5

The 946 markers stand at 324 places (taken 0.1 um apart), up to eight at one place, since a marker
box comes with markers on its edges. At 245 places the marker names one net only. The three such places
read in 1.0's DEF lie on segments of 33 to 75 nm between vias, such as the 36 nm M2 segment of
``_010388_`` between its VIA12 and VIA23 at (37.88, 31.94) um. The markers are not of the kind that the
incremental route left, which was mostly M1 and M2 metal spacing, and the block as read has no M1
marker. The same 946 markers, at the same places, are found by the checker on the tenth run's
route-stage database (``5_2_route.odb``, 7 min 29 s, 40.1 GB), written after the pass that counted 0
(section Tenth run, first part, below). They are therefore in the block as the route stage writes it,
and not added by fill, the final report or the ECO stage: the router's count in its last pass and
its checker on the database read back differ. The trials kept no marker file, so where their markers
stood, and why the router did not clear them, was not found. A held-net route was not tried for this
change, because the seventh run's route of 4 changed nets with every other net held took 42 GB and
1 h 43 min for its first pass and ended it with 1,525 markers, most against held shapes (seventh
run's record).

Route of the whole block
------------------------

The stage now routes every signal net again, as the plan's fallback gives (design review, E1). After
the edits, ``global_route -end_incremental`` routes the 33 changed nets and keeps the guides of every
other net from 1.0. The script then clears the wires of all 85,964 signal nets and runs
``detailed_route`` with the flow's own arguments (``DETAILED_ROUTE_ARGS``) on eight threads, followed
by the flow's antenna loop. Placement, pins and outline are those of the placed change above. The
route ended with no marker after six passes, close to the ninth run's own route of the block:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19713.
   [INFO DRT-0199]   Number of violations = 1916.
   [INFO DRT-0199]   Number of violations = 1021.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 21:55:05, elapsed time = 02:53:35, memory = 36190.83 (MB), peak = 39667.53 (MB)
   eco1 route: 10810 s on 8 threads
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 
     - ninth run, release 1.0
     - first ECO, release 1.1
   * - markers after the first pass
     - 19,824 (56 min)
     - 19,713 (50 min)
   * - passes to 0 markers
     - 7
     - 6
   * - detailed route
     - 3 h 14 min, 37.7 GB peak
     - 2 h 54 min, 39.7 GB peak
   * - wire
     - 708,528 um
     - 708,601 um
   * - whole stage
     - 
     - 3 h 9 min 36 s wall, 40.6 GB peak (``make do-eco1-layout``, with the final report and GDS)

The whole stage ran alone on the machine but for OpenROAD and OpenSTA sessions of three threads for the
hand-off models. Every signal net was routed again, and the frozen check counts 27,419 of the 85,964
signal nets with wires other than 1.0's. The change itself touches 33 nets, so a goal at that figure
cannot be met by this route. The configuration holds nets rerouted to the 27,419 of this run instead,
so that a repeat or a later edit of the stage that disturbs more of 1.0's wires fails.

Sign-off of release 1.1
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from ``a786428`` in the build folder that holds the ninth
run's 1.0 stages and the route above (``330dbff`` changes only records and a comment of the
configuration). Every 1.0 stage and the ECO stage were kept by their content keys, and both sign-offs
ran side by side from 20:24. ``signoff run signoff/dethead_eco1.toml`` gave:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 592 s
   PASS  slack        84 of 84 items passed, 1123 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dethead_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check gave 20 cells added and none moved, removed or resized, against the goals of 20, 0
and 0. The release run on the same database followed it (``signoff run signoff/dethead_eco1.toml
--release -j 6``, 21:34 to 22:42, beside the own checks and the hand-off):

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 3827 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS dethead_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

 The worst setup path at SS is again the MBIST controller's path into weight macro bank 1 of
release 1.0 (``u_mbist_ctrl.u_march_64x256.element[0]`` to ``wd_in[157]``), from
``timing/func/SS/setup.rpt``:

.. code-block:: text

   Startpoint: u_mbist_ctrl.u_march_64x256.element[0]$_SDFFE_PP0P_
   Endpoint: u_weight_store.bank[1].u_sram.u_macro
                                           1.1703   data arrival time
        1   25.1910    0.0368    0.0518    1.2292 ^ sram_clock_77218/Y (BUFx12_ASAP7_75t_L)
                                 -0.0500    1.1783   library setup time
                                           0.0080   slack (MET)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0, ninth run
     - release 1.1
   * - setup, func and mbist at SS
     - +9.3 ps
     - +8.0 ps
   * - setup, shift and tap at SS
     - +216.2 ps
     - +215.0 ps
   * - hold at FF
     - +8.7 ps
     - +9.5 ps
   * - worst clock slew at TT
     - 43.4 ps
     - 43.5 ps
   * - IR drop, VDD
     - 2.02%
     - 2.02%
   * - power at TT
     - 97.9 mW
     - 97.9 mW
   * - placed cells
     - 83,963
     - 83,983
   * - wire
     - 708,528 um
     - 708,602 um
   * - synthesized cells (files.synth)
     - 68,310
     - 68,167

Own checks of release 1.1
-------------------------

The own checks of the same run passed but for the chain report, which failed on the six new flops:

.. code-block:: text

   scan_chains  FAIL     scan_chains FAIL 6 flops are off the chains with no reason, u_cfg_reset_bvalid.u_flop among them

The two third stages and the four copies are plain flops, since the synchronizer's stages have an
asynchronous reset and no scan twin, and the ECO stitches no chain. They stay off the chains like the
first and second stages. ``scripts/scan_chains.tcl`` now gives a flop whose data comes from a
synchronizer's second stage the role of a third stage, and a flop whose data comes through a mux fed
by a second stage that of a copy of the third stage. Its report on 1.0's database is unchanged, and
``make scan-report-fault`` still fails as it should. The own checks were then run again on the ECO's
database and all passed:

.. code-block:: text

   scan_chains  PASS     scan_chains PASS 16 chains, 12414 flops, lengths 775 to 776, 255 lockup latches
   shift        PASS     shift PASS 16 chains of 776 flops at most, 800 shift cycles
   bist         PASS     bist PASS 2704 core cycles from start to done, no errors on 13 macros
   slvt         PASS     slvt PASS 8.5% of 83983 placed logic cells are SLVT, limit 35%
   clock_tree   PASS     clock_tree PASS core_clk, cfg_clk, tck at SS, TT, FF: every register and SRAM clock pin reached by a propagated clock, tree wires extracted
   floorplan    PASS     check_floorplan: floorplan clean
   xcheck       PASS     XCHECK PASS: no control output unknown after reset

The chain report is ``scan_chains_eco1.rst``. The stuck-at faults at the six flops are not observed
by scan, as for the synchronizers of release 1.0. The clock tree of core_clk reads 392 ps mean and
130 ps skew for the registers at SS, and 347 ps mean for the SRAM clock pins, as in release 1.0.

Model comparison
----------------

``make handoff`` built release 1.1's views from the ECO's final database in the same run, and every
read-back check passed. ``make handoff-compare`` then compared them with flat timing at SS and FF in
func mode, with the derates out of both sessions. Since commit ``a786428`` the clock-to-output tables
of both models are measured at the ports over their load points, and an early model beside each
delivered one serves min analysis (hand-off views record, sections Early models for hold and Output
arcs measured at the ports). To separate the design change from that, the models as
``write_timing_model`` writes them (``work/dethead_<CORNER>_written.lib``, the method of release 1.0)
were compared too, read for both max and min.

.. code-block:: text

   handoff_compare FAIL 254 ports beyond 10 ps (SS 150, FF 104), 0 faults, derates out   (1.0, models as released)
   handoff_compare FAIL 254 ports beyond 10 ps (SS 150, FF 104), 0 faults, derates out   (1.1, models as written)
   handoff_compare PASS 0 ports beyond 10 ps (SS 0, FF 0), 0 faults, derates out         (1.1, models as delivered)

The figures are hold differences, model minus flat in ps, of the seven handshake outputs, and the
largest difference of the other ports.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ports, corner
     - 1.0, models as released
     - 1.1, models as written
     - 1.1, models as delivered
   * - handshake outputs, SS
     - +95.0 to +149.7
     - +21.1 to +23.9
     - -0.1 to +0.2
   * - handshake outputs, FF
     - +40.3 to +82.1
     - +10.6 to +15.8
     - -0.1 to +0.2
   * - other registered outputs, SS
     - +12.3 to +24.4
     - up to +24.3
     - within 0.1
   * - ``scan_out`` setup, SS and FF
     - up to +15.8 and +18.1
     - up to +15.8 and +18.1
     - within 0.2
   * - inputs
     - +0.0
     - +0.0
     - +0.0

With the reset state beside the gates, the handshake outputs differ through the written models only
by the capacitance-range spread that every registered output shows, so the design change removed the
first cause and left the other two, as estimated before the ECO. The port-measured tables and the
early models remove those. Their agreement at the constraints' 5 fF partly repeats the flat timing
that wrote the tables. With every output at 20 fF the models read within 0.8 ps at SS and FF, and
at TT with 5 fF within 0.1 ps (run record Hand-off views, section TT and the second load). The reset
pins stay outside the target, with +406.1 ps at ``cfg_rst_n`` at SS. ``make handoff-compare-fault`` and
``make handoff-fault`` passed on release 1.1's views.

.. code-block:: text

   SS	stream input ready	1	262.0	262.5	+0.5 (s_axis_tready)	608.9	632.8	+23.9 (s_axis_tready)   (as written)
   SS	stream input ready	1	262.0	261.9	-0.1 (s_axis_tready)	608.9	609.0	+0.1 (s_axis_tready)    (as delivered)

Rebuild time
------------

``make signoff`` took 1 h 40 min 24 s here, with every layout stage kept: both sign-offs side by side,
the own checks of each and release 1.1's hand-off. It ended with an error, from the first chain report
of release 1.1 above. From its parts a rebuild on a fresh clone takes about 9.5 hours on this machine:
release 1.0's layout 4 h 42 min in the ninth run (without its stopped first attempt), the ECO's layout
3 h 10 min, and the sign-offs 1 h 40 min. That is more than a working session of eight hours, and the
route of the whole block, which the ECO needs for lack of an incremental route that ends, puts it far
from the plan's four hours. The tenth run below measured about 9 h 41 min.

Tenth run, first part
~~~~~~~~~~~~~~~~~~~~~

The tenth run is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of ``83722c4`` with an empty
build folder and the locked limits beside it. It was started at 23:19:32 and stopped at 03:58:29, as
the ECO's layout began, so that the session could end between runs. Release 1.0's layout had then
ended, 4 h 38 min 57 s after the start. Its second part is the same command in the same clone, brought
to a later commit, which keeps every stage of release 1.0 by its content key and runs the ECO's layout
and both sign-offs. The commits after ``83722c4`` change the chain report, the key of the patched
copy's synthesis, the goal on nets rerouted and records, and none of them is an input of release 1.0's
layout.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - stage of release 1.0
     - ninth run
     - tenth run
   * - synthesis, floorplan, placement and tree
     - 28 min
     - 32 min 40 s
   * - global route and repair
     - 25 min (restarted)
     - 20 min 15 s
   * - detailed route, 8 threads
     - 3 h 23 min
     - 3 h 21 min 24 s, 38.4 GB
   * - fill and final report, GDS
     - 9 min
     - 8 min 15 s
   * - ECO stage with its extraction and final report
     - 17 min
     - 16 min 23 s

The first 25 minutes ran beside a CI run on a clean clone and a comparison of the models, and the
detailed route beside a resynthesis of the patched copy (5 min) and a frozen check (4 min).

Release 1.0 came out as in the ninth run. The databases of synthesis, floorplan, placement and tree
are equal byte for byte. The global-route database differs in its bytes, while its DEF and all
846,451 route guides are equal. The detailed route counted 19,824, 1,961, 1,106, 23, 1, 1 and 0
markers in its seven passes, as in the ninth run, with 708,528 um of wire. The final DEF is equal byte
for byte, and the final GDS of the route stage and of the ECO stage equal the ninth run's with the date
fields of the library and cell headers left out. The ECO stage printed the same lines and made no
swap. The route stage's lines come first, then that of ``drt::check_drc`` on its database (946
markers, above), then the ECO stage's:

.. code-block:: text

   [INFO DRT-0267] cpu time = 24:19:18, elapsed time = 03:12:54, memory = 35426.27 (MB), peak = 38406.61 (MB)
   Total wire length = 708528 um.
   check_drc took 449 s
   eco before slow: setup 9.3 ps, hold 4.4 ps, slew over the limit at 0 pins, capacitance at 0
   eco before fast: setup 254.6 ps, hold 5.0 ps, slew over the limit at 0 pins, capacitance at 0
   eco without new metal: 0 swaps, 0 misses left

Tenth run, second part
~~~~~~~~~~~~~~~~~~~~~~

The second part brought the same clone to ``904c769`` and ran ``make signoff SIGNOFF_FLAGS=--record``
again from 04:48:58. Every stage of release 1.0 and the ECO stage were kept by their content keys. The
flow's own ``finish`` target merged release 1.0's GDS again (22 s), from file dates, without a change
but the dates. The ECO's layout then ran alone on the machine and ended at 07:53:38, 3 h 4 min after
the start, and the resynthesis of the patched copy at 07:59. The route repeated the earlier run's on
eight threads: the same markers in its six passes and the same wire.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19713.
   [INFO DRT-0199]   Number of violations = 1916.
   [INFO DRT-0199]   Number of violations = 1021.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 708601 um.
   [INFO DRT-0267] cpu time = 21:23:47, elapsed time = 02:47:38, memory = 36291.68 (MB), peak = 38993.18 (MB)
   eco1 route: 10444 s on 8 threads

Release 1.1's final DEF and netlist are equal byte for byte to those of the run above (section Route
of the whole block), and its GDS is equal with the date fields of the library and cell headers left
out. The release run of ``signoff/dethead_eco1.toml`` above was made on a database with this content.

The two sign-offs then began side by side, as ``make signoff`` then ran them. Release 1.1's was
killed for lack of memory at 08:15:11, 16 minutes in, after release 1.0's LVS check had passed and
while its extraction ran. A KLayout process asked for the memory, and the kernel killed release 1.1's
own process, with 14.8 GB resident:

.. code-block:: text

   [271786.639149] klayout.bin invoked oom-killer: gfp_mask=0x140cca(GFP_HIGHUSER_MOVABLE|__GFP_COMP), order=0, oom_score_adj=0
   [271786.639917] Out of memory: Killed process 21293 (python3) total-vm:19399616kB, anon-rss:14780564kB, file-rss:16kB, shmem-rss:0kB, UID:0 pgtables:30200kB oom_score_adj:0

Release 1.0's went on:

.. code-block:: text

   PASS  macros       15 of 15 items passed, 1509 s
   PASS  routing      6 of 6 items passed, 2608 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dethead: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and release 1.0's own checks passed, all seven. The hand-off that began from the killed run's folder
was stopped, and ``make signoff`` ended at 08:48:02 with an error, 3 h 59 min 4 s after its start
(39.9 GB peak, in the route).

Tenth run, third part
~~~~~~~~~~~~~~~~~~~~~

``make signoff-eco1 SIGNOFF_FLAGS=--record``, in the same clone from 08:45:19, ran release 1.1's
sign-off, its own checks and the hand-off again, beside the end of release 1.0's own checks. This is
the order that ``make signoff`` now takes (``1a83237``): release 1.0's sign-off alone, then release
1.1's with release 1.0's own checks beside it. The new order has not yet run in a whole
``make signoff``.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 433 s
   PASS  slack        84 of 84 items passed, 589 s
   PASS  ir           2 of 2 items passed, 2225 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dethead_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals include nets rerouted, at 27,419 against its limit of 27,419. ``runs/signoff.csv`` as both
sign-offs wrote it is equal to the committed one, every figure of both releases. Release 1.1's own
checks passed in one run, the chain report with the six new flops and their reason:

.. code-block:: text

   scan_chains  PASS     scan_chains PASS 16 chains, 12414 flops, lengths 775 to 776, 255 lockup latches
   shift        PASS     shift PASS 16 chains of 776 flops at most, 800 shift cycles
   bist         PASS     bist PASS 2704 core cycles from start to done, no errors on 13 macros
   slvt         PASS     slvt PASS 8.5% of 83983 placed logic cells are SLVT, limit 35%
   clock_tree   PASS     clock_tree PASS core_clk, cfg_clk, tck at SS, TT, FF: every register and SRAM clock pin reached by a propagated clock, tree wires extracted
   floorplan    PASS     check_floorplan: floorplan clean
   xcheck       PASS     XCHECK PASS: no control output unknown after reset

``make handoff`` built and read back every view of release 1.1 (every ``handoff_check`` PASS), and
the part ended at 09:53:47, 1 h 8 min 33 s after its start (37 min for the sign-off, 24 min for the
hand-off). Its six Liberty models are equal to those of the hand-off above with their date lines left
out, so the comparison of the models with flat timing above (section Model comparison) stands for
them; ``make handoff-compare`` was not run again in this clone.

In the order that ``make signoff`` now takes, the tenth run's parts add up to about 9 h 41 min on this
machine: release 1.0's layout and ECO stage 4 h 38 min 57 s, the ECO's layout and the patched copy's
synthesis 3 h 10 min, release 1.0's sign-off 43 min 28 s (beside release 1.1's for its first 16
minutes), and the third part 1 h 8 min 33 s.

Not checked
-----------

The held-net route was not tried for this change. The ECO's layout stage repeated exactly at eight
threads in the tenth run, once; a repeat at another thread count was not run. The stuck-at faults at
the six new flops are not observed by scan.

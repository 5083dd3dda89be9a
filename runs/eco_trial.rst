ECO trial on the sixth run's routed block
=========================================

The sixth run's routed block (``6_final.odb``, 76,535 placed cells, 78,480 signal nets) missed its
sign-off on slew and on one hold path. Slew was over the 320 ps Liberty limit at 41 pins at SS, 16 at
TT and 90 at FF, and hold was -1.3 ps at FF from ``u_axis_out.frame_error_toggle`` to
``u_cfg_regs.error_toggle_last`` (core_clk to cfg_clk). This trial ran the ECO stage
(``flow/scripts/eco.tcl``, ``make do-eco``) on a copy of that block, with the sixth run's sign-off
extraction as parasitics and the flow settings of commit ``87d2564``.

.. code-block:: text

   make do-eco WORK=/var/cache/dethead/eco_trial/flow \
     ECO_PARASITICS=/var/cache/dethead/eco_trial/signoff_r6/parasitics

Repair
------

The stage reads ``SS.spef`` into the slow scene and ``FF.spef`` into the fast one. Before any change
its figures equal sign-off's: setup -65.1 ps at SS on the AXI4-Lite reset-gate outputs that stand in
``signoff/pending`` and -37.9 ps at FF, hold -1.3 ps at FF on the same endpoint, and 41 and 90 slew
misses. Hold at SS read -3.3 ps against sign-off's +7.3 ps. The flow's SDC leaves ``scan_en`` free,
where sign-off holds it by case analysis, which is a likely cause that was not checked.

.. code-block:: text

   eco before slow: setup -65.1 ps, hold -3.3 ps, slew over the limit at 41 pins, capacitance at 0
   eco before fast: setup -37.9 ps, hold -1.3 ps, slew over the limit at 90 pins, capacitance at 0
   [INFO RSZ-0034] Found 33 slew violations.
   [INFO RSZ-0035] Found 51 fanout violations.
   [INFO RSZ-0039] Resized 32 instances.
   [INFO RSZ-0038] Inserted 122 buffers in 79 nets.
   [INFO RSZ-0046] Found 393 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 379 hold buffers.
   eco repaired slow: setup -65.1 ps, hold 22.3 ps, slew over the limit at 0 pins, capacitance at 0
   eco repaired fast: setup -37.9 ps, hold 15.0 ps, slew over the limit at 0 pins, capacitance at 0
   new or resized cells: 504
   nets rerouted: 963

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off, sixth run
     - stage, before repair
     - stage, after repair (estimates on changed nets)
   * - setup at SS / FF
     - -65.1 / -37.9 ps
     - -65.1 / -37.9 ps
     - -65.1 / -37.9 ps
   * - hold at SS / FF
     - +7.3 / -1.3 ps
     - -3.3 / -1.3 ps
     - +22.3 / +15.0 ps
   * - slew over 320 ps at SS / FF
     - 41 / 90 pins
     - 41 / 90 pins
     - 0 / 0 pins
   * - capacitance over the limit
     - 0
     - 0
     - 0

Slew was repaired 20% under the limit and hold to 15 ps. Repair left no hold miss at FF, so the
``insert_buffer`` step for RSZ-0064 leftovers did not run. The 504 new and resized cells moved by at
most 13.2 um in legalization, and the other cells stayed locked.

The flow's hold margin of 25 ps (``flow/cts.mk``) found 9,886 endpoints on this block, against 393 at
15 ps, so the stage has a margin of its own (``ECO_HOLD_MARGIN``). The extracted parasitics of every
unchanged net are sign-off's, and only the nets that the stage changes carry placement estimates.
The global-route source for those estimates stopped repair_design with RSZ-0074, since a routed
block holds no global routes for the nets left alone.

Detailed route
--------------

With the rerouted nets' wires cleared and every other net left as a regular net, the router's first
pass swept the whole block. It reached 20% after 23 min 49 s on four threads with 29.2 GB in use,
on course for more than three hours before the later passes, and was stopped:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:06:42, memory = 14208.10 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:23:49, memory = 29223.61 (MB).

The stage now makes the 78,020 nets that keep their wires special for the route, and regular again
after it. Their guides are removed first, because the router stopped on a special net's guide
(DRT-0218). Pin access then took 6 min 27 s, the first pass 19 min 44 s with 480 markers (300 of them
rechecks on M2), and the route was clean after the third pass, 46 min 8 s in all. It added 10,024 um
of wire and 15,121 vias, with a peak of 23.4 GB in the router. OpenROAD then crashed while it wrote
the result back to the database, so nothing was saved:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 02:53:11, elapsed time = 00:46:08, memory = 22792.21 (MB), peak = 23437.55 (MB)
   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin

The crash is most likely on the pins of the special nets, which pin access leaves out while the block
still holds their access points from the first route. This was not tested. The whole stage took
56 min 14 s up to the crash (24.0 GB maximum resident size).

Times
-----

The first three steps were timed from the log every 10 s, in the run before the held-net route.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - load, both SPEF files and the first report
     - 2 min 5 s
   * - repair_design, repair_timing -hold and the second report
     - 1 min 21 s
   * - legalization, incremental global route
     - under 10 s
   * - detailed route, every regular net (stopped)
     - 13 min 38 s pin access, then 23 min 49 s to 20% of the first pass
   * - detailed route, unchanged nets held
     - 46 min 8 s, clean, then SIGSEGV in the write-back

Extraction for the stage
------------------------

``signoff run ... -D variant=base --only parasitics`` on the sixth run's block took 8 min 29 s and
wrote SPEF files equal to the sixth run's apart from their date line.

Not checked
-----------

No ECO database was written, so ``6_report``, the GDS merge, the stage's stamp and sign-off on the
result (``--only slack,electrical,routing,drc``) did not run, and the after figures above are the
stage's own, with placement estimates on the 963 changed nets. The DRT-1231 retry and the
``insert_buffer`` step for RSZ-0064 leftovers were never reached.

Second trial: flavour swaps first
---------------------------------

The stage now clears slew and hold misses by swapping threshold flavours before it inserts any buffer. The
kit draws every cell in its R, L and SL flavours with the same size, pins and routing-layer obstructions,
and only the implant layers differ (all 212 macros of the three standard-cell LEF files were compared). A
swap therefore changes the master and nothing else. Each trial swap is timed at both scenes against
sign-off's extraction, and it is kept only if the miss it aims at improves and no setup, hold, slew or
capacitance miss at either scene is new or worse. Slew misses take a faster driver first, then faster cells
ahead of the driver's inputs, then slower loads with setup slack to spare, since those have less input
capacitance. Hold misses take a slower flavour of the path's cells, those with the most setup slack first.
With ``ECO_REROUTE`` at 0 the stage writes the swapped block as its result. Otherwise what the swaps leave
goes to the buffer path of the first trial, with the route described below.

The trial ran on a copy of the sixth run's block with the sixth run's sign-off extraction, in
``/var/cache/dethead/eco_trial2``. The stage took 3 min 55 s, ``6_report`` 8 min 40 s and the GDS merge 18 s.

.. code-block:: text

   make do-eco WORK=/var/cache/dethead/eco_trial2/flow ECO_REROUTE=0 \
     ECO_PARASITICS=/var/cache/dethead/r6_build/signoff/dethead/parasitics

Swaps
~~~~~

.. code-block:: text

   swap place8217 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL for slew at slow on place8216/A, -23.48 to 0.00 ps
   swap place8336 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL for slew at slow on place8335/A, -19.89 to 0.00 ps
   swap place9903 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL for slew at slow on _076527_/A, -7.88 to 0.00 ps
   swap _069067_ OAI22x1_ASAP7_75t_R to OAI22x1_ASAP7_75t_L for slew at slow on _069069_/B, -6.93 to 0.00 ps
   swap place9503 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL for slew at fast on _070648_/A2, -8.92 to -5.83 ps
   swap u_axis_out.frame_error_toggle$_SDFF_PN0_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for hold at fast
     on u_cfg_regs.error_toggle_last$_DFF_P_/D, -1.33 to 0.00 ps
   eco swapped slow: setup -65.1 ps, hold -3.3 ps, slew over the limit at 0 pins, capacitance at 0
   eco swapped fast: setup -37.9 ps, hold -0.7 ps, slew over the limit at 83 pins, capacitance at 0

Sign-off ran on the result with a copy of the project's configuration whose ``[files]`` name the trial's
``6_final.odb`` and ``6_final.gds`` and the sixth run's synthesised netlist.

.. code-block:: text

   signoff run /var/cache/dethead/eco_trial2/dethead.toml --only slack,electrical -j 1 \
     --out /var/cache/dethead/eco_trial2/signoff
   fail slew/func/FF: 83 pins over; worst _076527_/A 0.332 ns (at most 0.32), _076528_/A1 0.3319 ns (at most 0.32)
   fail pending/hold/*: nothing fails under the pending row dethead:slack:hold/*: remove the row
   figures: period_ns=0.943 setup_slack_ns=-0.06514 hold_slack_ns=0.001043

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off, sixth run
     - stage, after six swaps
     - sign-off, after six swaps
   * - setup at SS / TT / FF
     - -65.1 / -47.3 / -37.9 ps
     - -65.1 / not timed / -37.9 ps
     - -65.1 / -47.3 / -37.9 ps
   * - worst hold, every mode and corner
     - -1.3 ps (FF)
     - -3.3 ps (SS), -0.7 ps (FF)
     - +1.0 ps (FF)
   * - slew over 320 ps at SS / TT / FF
     - 41 / 16 / 90 pins
     - 0 / not timed / 83 pins
     - 0 / 0 / 83 pins
   * - worst slew at SS / TT / FF
     - 343.5 / 322.9 / 335.4 ps
     - under 320 / not timed / 332.0 ps
     - 317.5 / 317.1 / 332.0 ps
   * - capacitance over the limit
     - 0
     - 0
     - 0

Swaps alone cleared every slew miss at SS and TT, on the three long M6 nets and the wide ``net9902``, and
the hold miss at FF. The setup misses are the reset-gate paths that stand in ``signoff/pending``. The 83
pins left at FF are all on the two wide nets, with ``net9902`` at -12.0 ps and ``net9502`` at -5.8 ps.
Their drivers are SL already, and their loads are R already (one of the 111 loads of ``net9902`` and none
of the 150 of ``net9502`` has a slower flavour), so no swap lowers the pin load. These two nets need
buffers. The hold figures left in the stage (-3.3 ps at SS, -0.66 ps at FF on a scan input)
are not misses at sign-off, since the flow's constraints leave ``scan_en`` free.

The result has the same wires as the sixth run's block. The stage compares the wire count and length of every
net before and after the swaps, and ``6_final.def`` differs from the sixth run's only in the six
``COMPONENTS`` lines of the swapped cells.

Route of the buffer path
~~~~~~~~~~~~~~~~~~~~~~~~

The write-back crash was reproduced on a small example block of the flow (405 cells and 470 nets, routed
to ``6_final`` in a scratch folder), where the stage's buffer path added 23 hold buffers. Held as in the
first trial, the route stopped at the write-back with the same SIGSEGV in ``dbITerm::setAccessPoint`` and, in
a second run, with DRT-0300 (preferred access point not found). Pin access leaves special nets out, and the
held pins kept their access points from the first route. With those cleared the route finished, but every
held net had lost its wires. The router drops the regular wires of special nets and routes as if they were
not there. Once the held wires were put back, the router's checker (``drt::check_drc``) found 188 markers
against them, 132 of them shorts. The first trial's clean route on the full block was made the same way,
so its new wires most likely cross the held ones too, which was not checked there.

The stage now holds each unchanged net with a copy of its shapes as special wires, detaches its own wire
for the route and attaches it again afterwards, and clears the access points of its pins. Nets with an M1 or
M2 shape over a new or moved cell are rerouted with the changed nets. The checker runs on the block before
repair and after each route, and every net of a new marker is routed again, up to three routes. The router
flags some copied shapes against their own net and spends its later passes on them, so each route stops
after pass 4. On the small block one route was enough. The checker's markers after it were the nine of the
block as read, the held nets' wires in the DEF equalled the routed block's, and the stock final report and
GDS merge ran on the result. The two small-block times below were taken under different loads of the
machine.

.. list-table::
   :header-rows: 1

   * - block and route
     - threads
     - time
   * - small block, full route in the flow
     - 4
     - 81 s
   * - small block, 67 nets routed and 428 held
     - 4
     - 76 s (12 s pin access, 64 s for passes 0 to 4)
   * - sixth run's block, full route in the flow
     - 8
     - 3 h 23 min
   * - sixth run's block, first trial, 963 nets with the held wires lost
     - 4
     - 46 min

The route time follows the block and not the change, because every pass still visits the whole die. On the
sixth run's block the buffer path should be expected to take about as long as the first trial's route,
plus the checker runs.

Not checked in the second trial
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No detailed route ran on the full block, so the buffer path with the held-wire route, the checker's time and
memory on 76,535 cells and the two wide nets' buffers are untested there. The stage times only SS and FF,
and TT is left to sign-off.

Sign-off's routing check was started on the result and stopped, because its session reached 8 GB while the
full route of another run held 36 GB and the machine's free memory fell to 2 GB. Routing and drc were
not run on the result. The wires are those of the sixth run's block, whose routing passed, and the GDS
differs only in the six cell references. The lvs check passed on the result (``signoff run ... --only lvs``, 7 of 7
items, 256 s).

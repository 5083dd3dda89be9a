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

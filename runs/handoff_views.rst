Hand-off views of the sixth run
===============================

``make handoff handoff-fault`` was run on the sixth run's final database and sign-off folder, with
``FINAL_ODB``, ``SIGNOFF_DIR`` and ``HANDOFF`` pointing outside ``build/``. In 6 min 28 s it wrote every
view, read each one back and then saw each read-back fail on a broken copy of its view. Writing the
views took about 4 min of it, the three model sessions a minute or so each. ``make handoff-compare``
timed the ports through the models and flat at SS and FF. Once the library list had moved into a
script of its own, ``make handoff handoff-compare`` rebuilt the models and repeated every check and the
comparison in 8 min 57 s with the same results, and ``make handoff-fault`` failed each check again.
The chain description drove ``make shift-sim``, its fault twin and ``make bist-tap`` on the same
database.

Views and read-back
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - view
     - read back by
     - result
   * - ``dethead.lef``
     - OpenROAD, with the kit's LEFs
     - 424 signal pins on their edges, on M4 west and east and M5 north and south; VDD and VSS on M8
       and M9; obstruction over the outline on M1 to M7 only
   * - ``dethead.physical.v``
     - OpenROAD, linked against the LEFs
     - 424 ports, equal to the abstract's pins; 76,535 logic cells, 13 macros, 99,978 decap, 47,602
       filler and 6,144 tap cells
   * - ``dethead.v``
     - OpenSTA, linked against the SS libraries
     - 76,548 instances and 78,480 nets, each instance with a timing view
   * - ``spef/dethead.SS.spef``, ``FF``, ``TT``
     - OpenSTA, on ``dethead.v``
     - 1,044 drivers unannotated in each, none of them with a load
   * - ``lib/dethead_SS.lib``, ``FF``, ``TT``
     - OpenSTA
     - 424 pins, equal to the abstract's; setup, hold and clock-to-output arcs on each of the three
       clocks
   * - ``dethead.gds``
     - klayout
     - top cell ``dethead`` of 293.976 x 210.6 um, shapes on M1 to M9, 4, 6 and 3 instances of the
       three SRAMs
   * - ``sdc/dethead.MODE.CORNER.sdc``
     - OpenSTA, in the comparison below
     - the 12 files of sign-off, in ns and fF
   * - ``scan_chains.tsv``
     - the shift simulation
     - 16 chains, 12,430 flops, 256 lockup latches

Five things in the views needed a fix or a rule in the read-back.

* ``write_abstract_lef`` gave VDD and VSS pins on M9 only, because pdngen makes the pins from the top
  straps. The 33 M8 straps of each net are added to the pin in the writing session, which does not
  save the database.
* With ``-bloat_occupied_layers`` the abstract blocked every occupied layer, the implant layers and M8
  and M9 included, so the supply pins lay under an obstruction. ``scripts/handoff_lef.py`` keeps the
  whole-outline obstruction on M1 to M7 and drops the others. Without the option the abstract held
  4.5 MB of merged shapes.
* Sign-off writes its SDC in ns and fF, while the ASAP7 libraries count in ps. Read as written, the
  first trial model took the clocks as 0.943 ps and reported 5.1 ps of setup slack on ``tdi`` against
  a 20 ns clock, with no error. Every script now runs ``set_cmd_units -time ns -capacitance fF`` before
  ``read_sdc``, and the delivered SDC files begin with ``set_units``.
* The 1,044 drivers without parasitics are the outputs of 1,040 dummy loads of the clock tree
  (``clkload*``) and the four unread address inputs ``s_axil_araddr[1:0]`` and ``s_axil_awaddr[1:0]``.
  None drives a load, so the check counts only drivers with a load.
* The three SRAM cells are empty in the GDS, as the kit ships no layout for them and the platform
  allows empty ``fakeram.*`` cells in the merge. The check requires every other cell to have a layout.

.. code-block:: text

   layout views: macro 293.976 x 210.6 um, 424 signal pins, 424 netlist ports, instances decap 99978 filler 47602 tapcell 6144 logic 76535 macro 13
   handoff_check_layout PASS
   handoff_check_liberty PASS
   spef .../dethead.TT.spef: 1044 unannotated and 0 partially annotated drivers, 0 of them with a load
   handoff_check_spef PASS
   empty cells: fakeram7_128x64, fakeram7_256x256, fakeram7_64x256
   handoff_check_gds PASS

Each check failed on its broken view:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - broken view
     - result
   * - abstract without the VDD pin
     - ``handoff_check_layout FAIL supply pin VDD is not on M8 and M9``
   * - netlist cut 2,000 lines short
     - ``[ERROR STA-0171] .../dethead.physical.v line 505921, syntax error``
   * - SS model cut at 200 kB
     - ``Error: .../dethead_SS.lib: Error: 164 ... line 5228, syntax error``
   * - SS SPEF cut at 60 MB
     - ``handoff_check_spef FAIL .../dethead.SS.spef cannot be read: ... line 2123130, syntax error``
   * - GDS cut at 50 MB
     - ``handoff_check_gds FAIL .../dethead.gds cannot be read: Unexpected end-of-file``

Models against flat timing
--------------------------

Each port was timed twice with the func-mode constraints of the corner, once through the flat netlist
with sign-off's SPEF and once through a top that holds one instance of the model. In both the port
delays were set to 0 at the clock pin, with no reference pin and no driving cell, so that a port's
slack is the negated setup, hold or clock-to-output time that it needs. The table gives the worst
slack of each group and the largest difference, model minus flat, over its ports.

.. list-table::
   :header-rows: 1
   :widths: 20 8 12 12 12 12 12 12

   * - ports
     - count
     - setup flat, SS
     - setup model - flat, SS
     - hold model - flat, SS
     - setup flat, FF
     - setup model - flat, FF
     - hold model - flat, FF
   * - stream input
     - 134
     - 909.5
     - +33.3
     - +32.9
     - 950.9
     - +19.2
     - +19.1
   * - ``s_axis_tready``
     - 1
     - 231.5
     - +33.2
     - +50.9
     - 520.2
     - +19.4
     - +28.8
   * - stream output
     - 130
     - 317.0
     - +28.8
     - +50.6
     - 575.0
     - +16.9
     - +27.7
   * - ``m_axis_tready``
     - 1
     - 882.1
     - +21.0
     - +23.4
     - 940.6
     - +12.2
     - +13.7
   * - AXI4-Lite inputs
     - 73
     - 1,912.9
     - +31.8
     - +29.9
     - 1,918.7
     - +17.5
     - +16.8
   * - AXI4-Lite outputs and ``irq``
     - 42
     - 888.3
     - +32.0
     - +48.3
     - 909.7
     - +19.1
     - +26.4
   * - ``tms``, ``tdi``
     - 2
     - 19,873.4
     - +17.4
     - +13.2
     - 19,929.0
     - +9.9
     - +8.0
   * - ``tdo``, ``tdo_en``
     - 2
     - 9,668.4
     - +14.8
     - +23.6
     - 9,801.2
     - +8.6
     - +12.7
   * - ``scan_in``
     - 16
     - 1,028.8
     - +27.5
     - +27.6
     - 974.9
     - +18.1
     - +18.1
   * - ``scan_out``
     - 16
     - 209.7
     - +48.7
     - +52.8
     - 471.2
     - +39.3
     - +24.5
   * - resets
     - 3
     - 609.0
     - +99.3
     - 
     - 720.4
     - +87.1
     - 

Every difference is positive, so the models are optimistic throughout, and none is within a few ps.
There are three causes.

* ``write_timing_model`` applies no ``set_timing_derate``. In one flat session at SS with the derates
  removed by ``unset_timing_derate``, ``s_axis_tvalid`` read +981.2 ps setup and -191.6 ps hold slack,
  exactly as through the model, and ``s_axis_tready`` and ``irq`` read setup slacks within 1.4 ps of
  the model's. The 5% derates on clock and data make up the setup differences and the hold
  differences at the inputs, and they grow with the length of the path, most on ``scan_out``.
* A model has one clock-to-output arc per edge, taken from the late path, and a top uses it for hold
  as well. At the outputs the hold difference therefore holds the spread between the early and late
  path on top of the derate, 20 ps at SS on ``s_axis_tready``.
* The reset pins are bounded by ``set_max_delay -ignore_clock_latency``, which counts no clock latency.
  The model holds the latency inside its arcs, where a top cannot remove it, so the reset figures
  differ by up to 99 ps and the model does not represent that bound.

The models stay as ``write_timing_model`` writes them. The integration notes, section Hand-off views,
send the SoC to the flat netlist and SPEF for timing closure and give the margins for the models.

The driving cell was left out of the models' constraints on purpose. A trial SS model written from
sign-off's SDC as it stands, with a BUFx4 on every input, read hold at ``s_axis_tready`` and
``scan_out[5]`` a further 33.4 and 30.7 ps better than the delivered model, since the driver's delay on
``core_clk`` went into every clock-to-output arc.

Chain description and simulations
---------------------------------

The description lists 16 chains of 776 and 777 flops, 12,430 in all, with 256 lockup latches, every
flop on ``core_clk`` or ``cfg_clk``. The chain table that the shift bench reads is counted from the
description and equals the one of the sixth run's own checks, which came from the scan report.

.. code-block:: text

   handoff_chains: 16 chains, 12430 flops, 256 lockup latches in .../scan_chains.tsv
   shift PASS 16 chains of 777 flops at most, 801 shift cycles
   shift FAIL chain 5 length 777 parity 1 fail, 13 wrong bits, the pattern never comes out
   bist PASS 2704 core cycles from start to done, no errors on 13 macros

The second line is ``make shift-sim``, the third its fault twin on the netlist with chain 5 cut. With
two adjacent flops of chain 3 deleted from a copy of the description, the table gave chain 3 a length
of 775, and the bench failed on that chain alone with the pattern coming out after 777 edges. With a
single flop deleted, the table step refused the copy, because the rows after the gap no longer
followed in position and polarity.

Not checked
-----------

The GDS was neither run through DRC nor LVS here, and the abstract was not placed and routed in a
top. The models cover the func mode only, and TT was not compared with flat timing. The views come
from the sixth run's database, which is not the one that will be handed off.

Seventh run
-----------

``make handoff`` (inside ``make signoff``) built every view again from the final database of the
seventh run's second sign-off (``a55d643``), and each read-back check passed. ``make
handoff-compare`` then timed the ports through the models and flat, in the same way as above:

.. code-block:: text

   SS	stream input ready	1	194.1	229.0	+34.9 (s_axis_tready)	547.8	671.3	+123.5 (s_axis_tready)
   SS	stream output	130	278.3	308.9	+30.6 (m_axis_tvalid)	385.4	426.5	+107.1 (m_axis_tvalid)
   SS	AXI4-Lite outputs and irq	42	993.8	1035.4	+41.6 (s_axil_wready)	448.8	490.8	+294.6 (s_axil_rvalid)
   SS	scan outputs	16	202.1	251.8	+49.7 (scan_out[13])	408.3	449.7	+51.5 (scan_out[8])
   SS	resets	3	613.4	811.1	+382.9 (cfg_rst_n)	-	-	-
   FF	AXI4-Lite outputs and irq	42	1378.8	1402.0	+23.2 (s_axil_awready)	253.3	275.2	+156.0 (s_axil_rvalid)

Setup at the ports and hold at the inputs differ by 9 to 50 ps, as in the sixth run. Three kinds of
difference are new, and all three are larger. The hold of the handshake outputs differs by up to
294.6 ps (``s_axil_rvalid``), 123.5 ps (``s_axis_tready``) and 107.1 ps (``m_axis_tvalid``). The reset
pins differ by up to 382.9 ps. These outputs and pins changed with the reset change, since every gate
now takes its domain's synchronized reset. The flat hold path of ``s_axil_rvalid`` at SS runs from
``u_cfg_regs.rvalid`` through an inverter and the gate's AND2 to the port. ``make handoff-fault`` failed
each read-back check again on its broken view.

Cause of the output hold differences
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The late and the early path to each of the three outputs were read afterwards in one flat OpenSTA
session at SS, with the hand-off netlist, sign-off's SS SPEF and the flat SDC of ``make handoff-compare``
(``report_checks -to`` the port, ``-path_delay max`` and ``min``):

.. list-table::
   :header-rows: 1

   * - output
     - late path from
     - late arrival, ps
     - early path from
     - early arrival, ps
     - spread, ps
     - model - flat hold, ps
   * - ``s_axil_rvalid``
     - ``u_cfg_reset_sync.u_second``
     - 861.6
     - ``u_cfg_regs.rvalid``
     - 506.4
     - 355.2
     - +294.6
   * - ``s_axis_tready``
     - ``u_core_reset_sync.u_second``
     - 720.9
     - ``u_axis_in.s_axis_tready_q``
     - 555.8
     - 165.1
     - +123.5
   * - ``m_axis_tvalid``
     - ``u_core_reset_sync.u_second``
     - 636.7
     - ``u_axis_out.m_axis_tvalid_q``
     - 488.7
     - 148.0
     - +107.1

The late path of each starts at the second stage of its domain's reset synchronizer and runs through
the gate's enable logic to the AND2; the early path starts at the port's own register. The SS model of
``s_axil_rvalid`` has one arc from ``cfg_clk``, 790 to 1,022 ps on the rise over its load index, which
is the late path. ``write_timing_model`` (OpenSTA 3.1.0: options ``-scene``, ``-library_name`` and
``-cell_name`` only) writes no separate early arc, so a top that reads the model times hold on these
outputs from the late path. The difference between the spread and the model's figure is the 5% derate
and the load, as in the sixth run. That is the cause. The model is left as written, and the
integration notes give the early paths, so that a top closes hold on these outputs against the flat
netlist.

Eighth run
----------

``make handoff`` (inside ``make signoff``) built every view from the eighth run's final database
(``d598eef``), and each read-back check passed. ``make handoff-compare`` on the same views gave the
same picture as on the seventh run: setup at the ports within 50.1 ps, the handshake outputs' hold up to
294.2 ps (``s_axil_rvalid``), 123.4 ps (``s_axis_tready``) and 106.7 ps (``m_axis_tvalid``) better
through the models at SS, and the reset pins up to 383.2 ps, for the causes given above.

.. code-block:: text

   SS	AXI4-Lite outputs and irq	42	991.6	1033.2	+41.6 (s_axil_awready)	449.3	491.5	+294.2 (s_axil_rvalid)
   SS	scan outputs	16	171.1	221.2	+50.1 (scan_out[13])	410.9	452.6	+52.3 (scan_out[8])
   SS	resets	3	604.1	802.9	+383.2 (cfg_rst_n)	-	-	-
   FF	AXI4-Lite outputs and irq	42	1377.6	1400.9	+23.3 (s_axil_wready)	253.7	275.5	+156.4 (s_axil_rvalid)

Ninth run
---------

``make handoff`` (inside ``make signoff``) built every view from the ninth run's final database
(``0db2799``), and each read-back check passed. ``make handoff-compare`` on the same views gave setup at
the ports within 49.0 ps and the reset pins within 407.8 ps. The hold of the handshake outputs reads up
to 176.5 ps (``m_axis_tvalid``), 174.6 ps (``s_axil_wready``) and 126.0 ps (``s_axis_tready``) better
through the models at SS, so the largest difference has moved from ``s_axil_rvalid`` to these ports.

.. code-block:: text

   SS	stream input ready	1	147.5	184.6	+37.1 (s_axis_tready)	581.5	707.5	+126.0 (s_axis_tready)
   SS	stream output	130	176.6	212.1	+35.5 (m_axis_tvalid)	421.7	466.2	+176.5 (m_axis_tvalid)
   SS	AXI4-Lite outputs and irq	42	1107.9	1144.0	+36.2 (s_axil_awready)	474.2	514.5	+174.6 (s_axil_wready)
   SS	scan outputs	16	216.7	265.7	+49.0 (scan_out[8])	413.1	451.1	+48.9 (scan_out[8])
   SS	resets	3	653.4	834.9	+407.8 (cfg_rst_n)	-	-	-
   FF	AXI4-Lite outputs and irq	42	1435.3	1455.8	+20.6 (s_axil_awready)	268.4	288.6	+97.8 (s_axil_wready)

An OpenSTA session at SS with the hand-off netlist, sign-off's SS SPEF and the flat SDC of ``make
handoff-compare`` gave the late and early arrival at each handshake output (``find_timing_paths -to``
the port, ``-path_delay max`` and ``min``):

.. code-block:: text

   s_axil_wready  late 750.1  early 529.2  spread 220.9
   s_axil_rvalid  late 745.5  early 527.6  spread 217.9
   s_axis_tready  late 767.5  early 589.5  spread 178.0
   m_axis_tvalid  late 738.4  early 509.0  spread 229.4

The spreads are larger than the model differences by the derate and the load, as before. The start
points of these paths were not read in this run.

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

Release 1.0 without the derates
-------------------------------

``make handoff-compare`` now leaves sign-off's ``set_timing_derate`` commands out of both sessions, the
flat one and the one through the model, as the target for release 1.1 asks. ``HANDOFF_COMPARE_DERATES=in``
keeps them in the flat session as before. Each session writes back the constraints it holds and counts
the derates in them, and the summary fails when that count does not fit the setting. The summary lists
every port whose setup or hold through the model differs from flat timing by more than
``HANDOFF_COMPARE_LIMIT`` (10 ps by default) at each corner, keeps the reset pins apart and ends with
one verdict line. A missing or unreadable report, a port on one side only and a check timed on one
side only each fail it too. ``make handoff-compare-fault`` breaks copies of the reports and sees the
summary fail on each of them.

Release 1.0 was compared on copies of the ninth run's three models and hand-off netlist, with the ninth
run's sign-off folder, at SS and FF in func mode. The run took 219 s. The same run with
``HANDOFF_COMPARE_DERATES=in`` gave every port's setup and hold slack exactly as in the ninth run's
reports, so the derates are the only change between the two.

.. code-block:: text

   handoff_compare FAIL 254 ports beyond 10 ps (SS 150, FF 104), 0 faults, derates out
   handoff_compare FAIL 749 ports beyond 10 ps (SS 375, FF 374), 0 faults, derates in

The table gives the largest difference of each group, model minus flat in ps, with the derates out. Of
the 421 ports of the netlist, 43 are untimed on both sides (``scan_en`` and 36 bits of
``m_axis_tdata`` among them) and are not compared.

.. list-table::
   :header-rows: 1
   :widths: 28 8 16 16 16 16

   * - ports
     - count
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - stream, AXI4-Lite, TAP and scan inputs
     - 226
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``s_axis_tready``
     - 1
     - +0.5
     - +95.0
     - +0.5
     - +40.3
   * - stream output
     - 130
     - +2.4
     - +149.7
     - +2.1
     - +69.6
   * - AXI4-Lite outputs and ``irq``
     - 42
     - +1.6
     - +146.7
     - +1.2
     - +82.1
   * - ``tdo``, ``tdo_en``
     - 2
     - +0.3
     - +10.0
     - +0.3
     - +5.0
   * - ``scan_out``
     - 16
     - +15.8
     - +19.6
     - +18.1
     - +6.7
   * - resets, not counted
     - 3
     - +406.2
     -
     - +238.5
     -

Every input now reads the same slack through the model as flat, so the derates made up the whole of
the input differences. Setup at the functional outputs is within 2.4 ps. The ports beyond 10 ps fall
into three kinds, each read from the flat paths and the model's arcs.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 48

   * - ports
     - SS
     - FF
     - cause
   * - the seven handshake outputs, hold
     - 7, +95.0 to +149.7
     - 7, +40.3 to +82.1
     - the model's late path starts at the reset synchronizer, the flat early path at the port's own
       register
   * - other registered outputs, hold
     - 128, +12.3 to +24.4
     - 90, +10.1 to +12.0
     - early and late delays of the same path differ by the pin capacitance range of the libraries
   * - ``scan_out``, setup or hold
     - 15, setup +2.3 to +15.8, hold +5.3 to +19.6
     - 7, setup +10.2 to +18.1
     - the model's arc falls short of the flat late arrival where the last net to the port is long

The other registered outputs are the 92 timed bits of ``m_axis_tdata`` (+20.3 to +24.4), the 32 bits of
``s_axil_rdata`` (+17.5 to +19.0), ``m_axis_tlast``, ``s_axil_bresp[1]``, ``s_axil_rresp[1]`` and ``irq``
at SS, and 90 bits of ``m_axis_tdata`` at FF. ``tdo`` reads +10.0 ps hold at SS, at the limit but not
beyond it. The reset pins differ by up to 406.2 ps for the reason given in the sixth run.

Handshake outputs
~~~~~~~~~~~~~~~~~

The late and early path to each gated output were read in one flat OpenSTA session per corner, with the
hand-off netlist, sign-off's SPEF and the flat SDC of ``make handoff-compare`` without the derates
(``report_checks -to`` the port, ``-path_delay max`` and ``min``). Arrivals are in ps at the port, with
the clock arrival at the start point in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 16 6 22 14 26 14

   * - output
     - corner
     - late path from
     - late arrival
     - early path from
     - early arrival
   * - ``s_axis_tready``
     - SS
     - ``u_core_reset_sync.u_second``
     - 730.9 (357.1)
     - ``u_axis_in.s_axis_tready_q``
     - 620.5 (348.1)
   * - ``m_axis_tvalid``
     - SS
     - ``u_core_reset_sync.u_second``
     - 703.2 (357.1)
     - ``u_axis_out.m_axis_tvalid_q``
     - 535.8 (359.6)
   * - ``s_axil_awready``
     - SS
     - ``u_cfg_reset_sync.u_second``
     - 713.1 (413.8)
     - ``u_cfg_regs.write_ready``
     - 555.9 (402.6)
   * - ``s_axil_wready``
     - SS
     - ``u_cfg_reset_sync.u_second``
     - 714.4 (413.8)
     - ``u_cfg_regs.write_ready``
     - 557.1 (402.6)
   * - ``s_axil_bvalid``
     - SS
     - ``u_cfg_reset_sync.u_second``
     - 712.6 (413.8)
     - ``u_cfg_regs.bvalid``
     - 565.3 (401.7)
   * - ``s_axil_arready``
     - SS
     - ``u_cfg_reset_sync.u_second``
     - 712.5 (413.8)
     - ``u_cfg_regs.arready``
     - 557.2 (402.6)
   * - ``s_axil_rvalid``
     - SS
     - ``u_cfg_reset_sync.u_second``
     - 710.0 (413.8)
     - ``u_cfg_regs.rvalid``
     - 555.4 (402.5)
   * - ``s_axis_tready``
     - FF
     - ``u_core_reset_sync.u_second``
     - 406.4 (215.3)
     - ``u_axis_in.s_axis_tready_q``
     - 358.7 (210.0)
   * - ``m_axis_tvalid``
     - FF
     - ``u_core_reset_sync.u_second``
     - 385.0 (215.3)
     - ``u_axis_out.m_axis_tvalid_q``
     - 311.5 (221.7)
   * - ``s_axil_awready``
     - FF
     - ``u_cfg_reset_sync.u_second``
     - 402.1 (242.4)
     - ``u_cfg_regs.write_ready``
     - 314.9 (236.3)
   * - ``s_axil_wready``
     - FF
     - ``u_cfg_reset_sync.u_second``
     - 402.5 (242.4)
     - ``u_cfg_regs.write_ready``
     - 315.1 (236.3)
   * - ``s_axil_bvalid``
     - FF
     - ``u_cfg_reset_sync.u_second``
     - 401.5 (242.4)
     - ``u_cfg_regs.bvalid``
     - 318.7 (235.4)
   * - ``s_axil_arready``
     - FF
     - ``u_cfg_reset_sync.u_second``
     - 401.5 (242.4)
     - ``u_cfg_regs.arready``
     - 315.4 (236.3)
   * - ``s_axil_rvalid``
     - FF
     - ``u_cfg_reset_sync.u_second``
     - 400.3 (242.4)
     - ``u_cfg_regs.rvalid``
     - 314.2 (236.2)

Every late path runs from the synchronizer's DFFASRHQNx1 through an AOI21x1 and an INVx4 to pin B of
the gate's AND2x2 and out through the output buffer (BUFx2, or BUFx3 and BUFx16f on
``s_axis_tready``). ``m_axis_tvalid`` has a BUFx5 ahead of the AND2. Every early path runs from the
port's own SDFHx1 register through an INVx1 to pin A of the same AND2 and the same buffers. The start
points of ``s_axil_rvalid``, ``s_axis_tready`` and ``m_axis_tvalid`` are those found in the seventh
run. The model's hold arc is the late path on its faster edge, 703.8 ps on ``s_axil_wready`` at SS
against a flat late rise of 704.2 ps, while flat hold takes the early path at 557.1 ps.

Other outputs
~~~~~~~~~~~~~

On the other registered outputs the late and early path share the start point and every cell, and
the model's hold arc again equals the flat late arrival on the faster edge (``m_axis_tdata[32]`` at SS:
541.4 ps through the model, 541.7 ps flat). The early path of the same cells arrives 24.7 ps sooner,
16.6 ps of it at the register's clock pin (349.6 against 366.2 ps), although no derate is set. The
kit's libraries give each input pin a capacitance range (``rise_capacitance_range`` and
``fall_capacitance_range``, 0.87 to 1.16 fF on one INVBUF input), and the early path is timed with
the lower bound. The reports give the same net both loads, for example 10.5 against 11.1 fF on
``cfg_clk_delay_77223/Y``. The spread is 12.3 to 24.4 ps at SS and 5.5 to 12.0 ps at FF over the 128
timed outputs of this kind.

Each ``scan_out`` port is driven by ``scan_out_buf_N`` (BUFx4) over a long net. Flat timing gives that
net 10.8 to 79.6 ps of wire delay at SS, with up to 287 ps of slew at the port, and the model carries
it as a pin capacitance of 6.2 to 36.7 fF. The model's arc falls short of the flat late arrival by
2.3 to 15.8 ps at SS and 2.9 to 18.1 ps at FF, most on the long nets (``scan_out[8]``: 72.1 ps of wire,
649.3 ps through the model against 665.1 ps flat). At hold the shortfall offsets the spread above, so
the FF hold figures of the scan outputs lie between -6.2 and +6.7 ps. How ``write_timing_model``
reduces the net was not traced.

Moving the reset state off the gates removes the first kind only. The handshake outputs would then
differ at hold by the spread of their own path, which on the other registered outputs is 12.3 to
24.4 ps at SS and 5.5 to 12.0 ps at FF. The 10 ps target would still be missed at SS on every timed
functional output, and the ``scan_out`` setup differences are not touched by the change. This is an
estimate from release 1.0's figures, and no 1.1 view has been compared.

Faults
~~~~~~

``make handoff-compare-fault`` gave a PASS on the whole reports with a limit of 100,000 ps and a FAIL on
each broken copy:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - broken input
     - result
   * - limit of 0.1 ps
     - ``handoff_compare FAIL 306 ports beyond 0.1 ps (SS 153, FF 153), 0 faults``
   * - flat SS report cut at 9,000 bytes
     - ``fault: .../flat_SS.tsv: line 219 cannot be read: 's_axil_rd'``
   * - FF model report missing
     - ``fault: .../model_FF.tsv is missing``
   * - ``s_axis_tready`` renamed in the SS model report
     - ``fault: SS: 1 port of the netlist missing from the model: s_axis_tready``
   * - eight derates in the SS reports, setting out
     - ``fault: .../model_SS.tsv: the session held 8 derates, although the setting leaves them out``
   * - no derate in the SS flat report, setting in
     - ``fault: .../flat_SS.tsv: the session held no derate, although the setting keeps them``

Each line with a fault ended in ``handoff_compare FAIL``. A report cut at a line ending gives ``the end
line is missing``, and a report short of one port gives ``the end line counts 423 ports, the report
holds 422``.

Not checked
~~~~~~~~~~~

TT was not compared. Paths were read for the seven handshake outputs, the 16 scan outputs, ``irq``,
``m_axis_tlast``, ``m_axis_tdata[32]`` and ``[12]``, ``s_axil_rdata[31]``, ``s_axil_bresp[1]``,
``tdo`` and ``tdo_en``. The causes of the other ports beyond the limit are inferred from those of the
same kind. The capacitance range was read from the reports and the libraries and was not confirmed by
a run without it.

Commands
~~~~~~~~

Run from the repository on copies of the ninth run's models and hand-off netlist, each named with
``-o``, so that make rebuilds no view. The path readings came from OpenSTA sessions on the same flat
SDC, which are not in the repository.

.. code-block:: text

   C=/var/cache/dethead/compare10
   S=/var/cache/dethead/r9_build/signoff/dethead
   KEEP="-o $C/handoff/lib/dethead_SS.lib -o $C/handoff/lib/dethead_FF.lib -o $C/handoff/lib/dethead_TT.lib -o $C/handoff/dethead.v"
   make handoff-compare HANDOFF=$C/handoff SIGNOFF_DIR=$S HANDOFF_COMPARE=$C/out $KEEP
   make handoff-compare-fault HANDOFF=$C/handoff HANDOFF_COMPARE=$C/out
   make handoff-compare HANDOFF=$C/handoff SIGNOFF_DIR=$S HANDOFF_COMPARE=$C/in HANDOFF_COMPARE_DERATES=in $KEEP

Probe: a model at the lower capacitance bounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To test the second cause, a model of release 1.0 at SS was written by ``write_timing_model`` in a
session whose kit libraries were run-time copies with each pin's rise and fall capacitance set to the
lower bound of its range and the ranges removed. The ninth run's database, SS extraction and model SDC
were used, and the copies and the script are not in the repository. ``make handoff-compare`` at SS
with this model in place of the delivered one, derates out, gave:

.. code-block:: text

   SS	m_axis_tdata[32]	365.4	390.1	+24.7	509.0	508.7	-0.3
   SS	s_axil_rdata[31]	1319.0	1339.0	+20.0	507.8	507.5	-0.3
   SS	m_axis_tlast	373.0	392.1	+19.1	510.4	508.4	-2.0
   SS	m_axis_tvalid	211.8	240.6	+28.8	527.8	650.5	+122.7
   SS	s_axis_tdata[1]	1021.5	1027.2	+5.7	-172.9	-155.6	+17.3
   SS	scan_out[8]	249.9	304.6	+54.7	606.9	590.3	-16.6

The columns are setup flat, model and difference, then hold flat, model and difference. The hold of the
registered outputs came within 2 ps of flat timing, which confirms the capacitance ranges as the cause
there. Setup through this model is worse by up to 55 ps, inputs differ at hold by up to 17.3 ps, and the
gated outputs keep the first cause. A model of this kind could serve for hold beside the delivered one
for setup, which has not been tried with a top.

Early models for hold
---------------------

The hand-off now writes an early model beside each delivered model, ``lib/dethead_<CORNER>_early.lib``
for SS, FF and TT. A session of ``scripts/handoff_model.tcl`` writes a second model,
``work/dethead_<CORNER>_lower.lib``, from run-time copies of the 18 libraries of sign-off's timing
script for that corner. ``scripts/handoff_lower_capacitance.py`` makes the copies under
``work/lower_<CORNER>/`` and sets each ranged pin's rise and fall capacitance to the lower bound and
its plain capacitance to the larger of the two, and it removes the ranges. That came to 2,094 pins at
SS, none of them in the three SRAM libraries. ``scripts/handoff_early_model.py`` then takes the delivered
model and replaces the clock-to-output arcs of its output pins with those of the second model, and
names the library after the file. It fails when an output pin or one of these arcs is on one side
only, when a table template or the nominal process, voltage or temperature differs, or when no arc
changed. Everything else, the input checks and every pin capacitance included, stays as delivered.
The output pins carry the same capacitance in both models at SS.

``make handoff-compare`` reads the delivered model with ``read_liberty -max`` and the early one with
``read_liberty -min`` in its model session. The flat session is unchanged.

Results
~~~~~~~

Release 1.0 was compared at SS and FF in func mode, derates out, on copies of the ninth run's models
and hand-off netlist with the ninth run's sign-off folder and final database. The run before the change
reproduced the last record's four reports byte for byte.

.. code-block:: text

   handoff_compare FAIL 254 ports beyond 10 ps (SS 150, FF 104), 0 faults, derates out
   handoff_compare FAIL 27 ports beyond 10 ps (SS 12, FF 15), 0 faults, derates out

The table gives the range of differences of each kind of port, model minus flat in ps, over the ports
timed on both sides. Setup is the same before and after. A negative hold difference is a model more
pessimistic than flat timing.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 16 16 16 7 7

   * - ports
     - count
     - corner
     - setup
     - hold before
     - hold after
     - beyond before
     - beyond after
   * - inputs
     - 222
     - SS
     - +0.0
     - +0.0
     - +0.0
     - 0
     - 0
   * - handshake outputs
     - 7
     - SS
     - +0.3 to +0.6
     - +95.0 to +149.7
     - +73.3 to +122.7
     - 7
     - 7
   * - other registered outputs
     - 130
     - SS
     - +0.1 to +2.4
     - +9.9 to +24.4
     - -2.0 to -0.1
     - 128
     - 0
   * - ``scan_out``
     - 16
     - SS
     - +2.3 to +15.8
     - +5.3 to +19.6
     - -16.6 to -2.4
     - 15
     - 5
   * - inputs
     - 222
     - FF
     - +0.0
     - +0.0
     - +0.0
     - 0
     - 0
   * - handshake outputs
     - 7
     - FF
     - +0.3 to +0.6
     - +40.3 to +82.1
     - +28.8 to +65.9
     - 7
     - 7
   * - other registered outputs
     - 130
     - FF
     - +0.1 to +2.1
     - +5.0 to +12.0
     - -2.0 to -0.1
     - 90
     - 0
   * - ``scan_out``
     - 16
     - FF
     - +2.9 to +18.1
     - -6.2 to +6.7
     - -18.2 to -2.8
     - 7
     - 8

The reset pins are not counted and did not change (+406.2 ps setup on ``cfg_rst_n`` at SS). The other
registered outputs, ``tdo`` and ``tdo_en`` among them, now read within 2.0 ps of flat hold at both
corners. The handshake outputs keep the first cause, 21.7 to 29.9 ps less at SS and 11.5 to 16.2 ps
less at FF, because their late path is now also timed at the lower bounds. The ``scan_out`` arcs fall
short of flat timing by about the same amount at hold as at setup, so with the spread removed their
hold turns pessimistic by up to 16.6 ps at SS and 18.2 ps at FF. Five scan outputs stay beyond the
limit at SS (``scan_out[5]``, ``[8]``, ``[12]``, ``[13]`` and ``[14]``), and at FF ``scan_out[11]``
joins the seven of before.

A path report in a session of the wrapper with both models confirmed that min paths take the early
arcs and max paths the delivered ones (``report_dcalc`` from ``u_block/core_clk``, SS, total load
5.3 fF on ``m_axis_tdata[32]``). The ``Library`` line of that report names ``dethead_SS`` in both cases,
so only the table values tell the two apart.

.. code-block:: text

   -max  core_clk ^ -> m_axis_tdata[32] v   | 535.8     542.4   Table value = 541.4
   -min  core_clk ^ -> m_axis_tdata[32] v   | 511.1     517.6   Table value = 516.7

The same reading at FF gave 314.3 and 301.8 ps. The merge replaced 153 arcs in each early model, every
one of them changed. The other output pins of the 191 have no clock-to-output arc. The Liberty
read-back read all six models:

.. code-block:: text

   liberty .../lib/dethead_SS_early.lib: 424 pins, 9 kinds of arc
   handoff_check_liberty PASS

A rebuild of the delivered SS model with the changed ``scripts/handoff_model.tcl`` was identical to
release 1.0's. The SS second model was identical to the one of the earlier probe at the lower bounds,
except for its library name.

Faults
~~~~~~

``make handoff-early-fault``, which ``make handoff-fault`` now runs last, gave the merge a second model
with ``irq`` deleted and then the delivered model in place of the second one. Both failed and left no
early model:

.. code-block:: text

   handoff_early_model FAIL 1 output pin missing in .../fault/dethead_SS_lower.lib: irq
   handoff_early_model FAIL the 153 clock-to-output arcs of .../lib/dethead_SS.lib equal those of .../lib/dethead_SS.lib

By hand, a second model with the ``irq`` arc turned to ``falling_edge`` gave ``pin irq: the arc cfg_clk
rising_edge is missing``, a cut one ``the group 'cell_rise(template_1) {' is never closed``, the FF
second model with the SS delivered model ``nom_temperature differs``, and the copy script on a timing
script without a library list ``no library list``. ``make handoff-fault`` and
``make handoff-compare-fault`` passed.

A session that ran ``report_checks`` before ``write_timing_model`` wrote a model whose tables were up
to 23.9 ps later than the delivered one, as if the derates of the model SDC had been applied. The
hand-off script calls ``write_timing_model`` before any other timing command, in both sessions. The
cause was not traced.

Not checked
~~~~~~~~~~~

TT was not compared, and its early model was only read back. No top with its own drivers read the
models. The early model keeps the delivered capacitance on its input pins, up to 0.63 fF above the
second model's at SS, so a top's early driver delay into the block is slightly late. This was not
measured. Of ``make handoff-checks`` only the Liberty read-back was run on these views. No release 1.1
views exist yet, so no early model of 1.1 has been written.

Commands
~~~~~~~~

Run from the repository on copies of the ninth run's views in ``$H/handoff`` (models, netlists, LEF,
GDS and SPEF). The path readings came from OpenSTA sessions outside the repository.

.. code-block:: text

   H=/var/cache/dethead/hold_model
   S=/var/cache/dethead/r9_build/signoff/dethead
   D=/var/cache/dethead/r9_build/flow/results/asap7/dethead/eco/6_final.odb
   KEEP="-o $H/handoff/lib/dethead_SS.lib -o $H/handoff/lib/dethead_FF.lib -o $H/handoff/lib/dethead_TT.lib -o $H/handoff/dethead.v"
   make handoff-compare HANDOFF=$H/handoff SIGNOFF_DIR=$S HANDOFF_COMPARE=$H/before $KEEP    # before the change
   make $H/handoff/lib/dethead_SS_early.lib $H/handoff/lib/dethead_FF_early.lib $H/handoff/lib/dethead_TT_early.lib \
     HANDOFF=$H/handoff SIGNOFF_DIR=$S HANDOFF_DATABASE=$D $KEEP
   make handoff-compare HANDOFF=$H/handoff SIGNOFF_DIR=$S HANDOFF_DATABASE=$D HANDOFF_COMPARE=$H/after $KEEP
   make handoff-compare-fault HANDOFF=$H/handoff HANDOFF_COMPARE=$H/after
   make handoff-check-liberty HANDOFF=$H/handoff
   make handoff-fault HANDOFF=$H/handoff SIGNOFF_DIR=$S

Each second model took about 60 s of OpenROAD, and each comparison about 150 s.

Output arcs measured at the ports
---------------------------------

Cause
~~~~~

The early models above left five scan outputs beyond 10 ps at SS and eight at FF, and the handshake
outputs at both corners. A trace on the ninth run's SS data found the cause. On a long output net the
clock-to-output table that ``write_timing_model`` writes is the arrival at the driver's input plus the
driver cell's own table, and the pin carries the whole net capacitance as a plain load. On
``scan_out[8]`` at SS that pin capacitance is 23.84 fF, and the table at 23.84 fF equals the flat
arrival with no external load (641.2 ps). Flat timing sees the external load through the wire's
resistance, so the port arrival grows by about 4.7 ps per fF, while the model's grows by 1.6 ps per fF.
With the SDC's 5 fF the model was 15.7 ps short, with 20 fF 61.7 ps short, and its port slew was 113.4
ps against 248.6 ps flat.

Fix
~~~

The hand-off now measures every clock-to-output table at the ports. The model written by
``write_timing_model`` goes to ``work/dethead_<CORNER>_written.lib``. ``scripts/handoff_port_tables.py``
lists the load points of each output arc's tables, and for each of the seven points one OpenROAD
session of ``scripts/handoff_port_arcs.tcl`` reads the final database, sign-off's SPEF and the model's
constraints with the derates out, sets every output port to its own load at that point and times the
block. Each session records the latest and the earliest arrival of each edge at the port, counted from
the launching clock edge at the clock pin, and the slew at the port. The loads are set before the first
timing command. In the earlier trace of ``scan_out[8]`` a ``set_load`` after timing left the arrival
unchanged at one load and dropped the wire delay to 0 at the next, in OpenSTA 3.1.0.
``handoff_port_tables.py`` then writes the late values into the delivered model and the early values
into the early model, and sets every output pin's capacitance to 0 fF, since the output net is now
inside the tables. Everything else is kept as written.

``report_dcalc`` through the wrapper at SS shows the top's load as the index, with no pin capacitance
added, and the delivered tables on max paths and the early ones on min paths:

.. code-block:: text

   -max  core_clk ^ -> scan_out[8] ^   total_output_net_capacitance = 5.00   Table value = 665.10   Slew = 248.70
   -min  core_clk ^ -> scan_out[8] ^   total_output_net_capacitance = 5.00   Table value = 626.18   Slew = 248.30

Flat timing gives 665.09 ps and 248.64 ps of slew on the same port. The templates of the written
models have the output load as their only axis, so no clock transition axis had to be kept. The
func-mode constraints set no transition on the clock ports, and both ``write_timing_model`` and the
measurement time an ideal edge there. The early arrivals are flat min timing, which already takes the
lower bound of the kit's pin capacitance ranges, so the library copies at the lower bounds
(``scripts/handoff_lower_capacitance.py``), the second model and ``scripts/handoff_early_model.py``
were removed with their make rules.

The merge fails, writes no model and names the arc when a port of the model was not measured at a
load point, when a measured port has no arc in the model, when a load was measured at another value
than the table's index, when a measured edge has no path, when a table has another number of values
than its template or a second axis, and when a measurement has no end line.
``make handoff-table-fault``, now the last step of ``make handoff-fault``, gave:

.. code-block:: text

   handoff_port_tables FAIL 7 load points not measured, first irq from cfg_clk rising_edge at 1.44 fF
   handoff_port_tables FAIL 1 port measured without a clock-to-output arc in .../tables/no_irq.lib: irq
   handoff_port_tables FAIL .../tables/short.lib: pin scan_out[8], cell_rise has 6 values on 7 load points, its template template_2 7

Results
~~~~~~~

Release 1.0 was compared at SS and FF in func mode with the derates out, on copies of the ninth run's
hand-off netlist and SPEF, with the ninth run's sign-off folder and final database. The written SS
model equalled release 1.0's delivered model except for its library name. Before is the early models'
state. A second run of it reproduced its four reports byte for byte.

.. code-block:: text

   handoff_compare FAIL 27 ports beyond 10 ps (SS 12, FF 15), 0 faults, derates out
   handoff_compare PASS 0 ports beyond 10 ps (SS 0, FF 0), 0 faults, derates out

The table gives the range of differences, model minus flat in ps, of each kind of port.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 14 14 14 14 7 7

   * - ports
     - count
     - corner
     - setup before
     - setup after
     - hold before
     - hold after
     - beyond before
     - beyond after
   * - inputs
     - 222
     - SS
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - 0
     - 0
   * - handshake outputs
     - 7
     - SS
     - +0.3 to +0.6
     - -0.2 to +0.1
     - +73.3 to +122.7
     - -0.1 to +0.2
     - 7
     - 0
   * - other registered outputs
     - 130
     - SS
     - +0.1 to +2.4
     - -0.1 to +0.1
     - -2.0 to -0.1
     - -0.1 to +0.1
     - 0
     - 0
   * - ``scan_out``
     - 16
     - SS
     - +2.3 to +15.8
     - -0.1 to +0.1
     - -16.6 to -2.4
     - -0.1 to +0.1
     - 5
     - 0
   * - inputs
     - 222
     - FF
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - 0
     - 0
   * - handshake outputs
     - 7
     - FF
     - +0.3 to +0.6
     - -0.1 to +0.1
     - +28.8 to +65.9
     - -0.1 to +0.2
     - 7
     - 0
   * - other registered outputs
     - 130
     - FF
     - +0.1 to +2.1
     - -0.1 to +0.1
     - -2.0 to -0.1
     - -0.1 to +0.1
     - 0
     - 0
   * - ``scan_out``
     - 16
     - FF
     - +2.9 to +18.1
     - -0.1 to +0.1
     - -18.2 to -2.8
     - +0.0 to +0.1
     - 8
     - 0

The reset pins are not counted and did not change. The handshake outputs came within 0.2 ps as well,
because their early tables now come from the flat early path at the port's own register and no longer
from the late path through the reset synchronizer. The largest difference left is on
``s_axis_tready``, whose tables start at 11.52 fF, so 5 fF lies below the first point and is
extrapolated.

At the constraints' 5 fF the output tables hold flat timing taken at their load points, and the
comparison times the same flat paths again, so its agreement there checks the measurement, the merge
and the table lookup rather than an independent model. The load axis was checked at a second load.
A second load was probed at SS by setting every output to 20 fF in both sessions of the comparison,
with the models of before and after:

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 14 14 10 10

   * - ports at 20 fF, SS
     - setup before
     - setup after
     - hold before
     - hold after
     - beyond before
     - beyond after
   * - handshake outputs
     - +0.9 to +1.7
     - -0.1 to +0.0
     - +73.5 to +130.8
     - +0.0 to +0.1
     - 7
     - 0
   * - other registered outputs
     - +0.6 to +7.3
     - -0.6 to +0.2
     - -5.7 to -0.6
     - -0.2 to +0.8
     - 0
     - 0
   * - ``scan_out``
     - +7.6 to +61.7
     - -0.3 to +0.3
     - -65.5 to -8.5
     - -0.4 to +0.2
     - 15
     - 0

Inputs read the same slack through the model as flat in both runs. On ``scan_out[8]`` the setup slack
is 179.7 ps flat, 241.4 ps through the model before and 179.8 ps after.

Not checked
~~~~~~~~~~~

TT was not compared, and its models were only read back. Loads other than 5 and 20 fF were not
compared, and a load below a table's first point, such as 0 fF, is extrapolated. No top with its own
clock driver read the models, so a real clock transition at the clock pin, which the tables cannot
follow, was not tried. The slews at the largest load points (up to 2.87 ns on ``scan_out[8]`` at
184.32 fF) come from flat timing beyond the range of the driver cells' tables and were taken as they
are. No release 1.1 views were written, and ``make handoff`` as a whole was not run. The early model
keeps the delivered capacitance on its input pins, as before.

Commands
~~~~~~~~

Run from the repository on copies of the ninth run's views in ``$P/handoff`` (netlists, LEF, GDS and
SPEF). The 20 fF probe ran ``scripts/handoff_compare.tcl`` on copies of the comparison's SDC with the
loads changed, outside the repository, and the path report came from an OpenSTA session on the wrapper.

.. code-block:: text

   P=/var/cache/dethead/port_tables
   S=/var/cache/dethead/r9_build/signoff/dethead
   D=/var/cache/dethead/r9_build/flow/results/asap7/dethead/eco/6_final.odb
   make $P/handoff/lib/dethead_SS.lib $P/handoff/lib/dethead_SS_early.lib $P/handoff/lib/dethead_FF.lib \
     $P/handoff/lib/dethead_FF_early.lib $P/handoff/lib/dethead_TT.lib $P/handoff/lib/dethead_TT_early.lib \
     HANDOFF=$P/handoff SIGNOFF_DIR=$S HANDOFF_DATABASE=$D
   make handoff-compare HANDOFF=$P/handoff SIGNOFF_DIR=$S HANDOFF_DATABASE=$D HANDOFF_COMPARE=$P/after \
     -o $P/handoff/dethead.v
   make handoff-compare-fault HANDOFF=$P/handoff HANDOFF_COMPARE=$P/after
   make handoff-check-liberty HANDOFF=$P/handoff
   make handoff-fault HANDOFF=$P/handoff SIGNOFF_DIR=$S

The six models took 21 min 21 s, three write sessions and 21 measurement sessions of about 45 s and
1.3 GB each. The comparison took 3 min 7 s. ``make handoff-compare-fault`` passed after its limit case
was lowered from 0.1 to 0.05 ps, because only ``s_axis_tready`` now differs by more than 0.1 ps.

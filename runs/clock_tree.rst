Clock tree figures of the sixth run
===================================

The block has three clock trees of BUFx12 cells: ``core_clk`` for the datapath and the 13 SRAMs,
``cfg_clk`` for the configuration registers and ``tck`` for the TAP. The SRAM clock pins are held out
of the tree builder and each gets a BUFx12 of its own beside the pin, fed from the leaf net whose
buffer stands nearest. The own check ``make clock-tree`` measures the trees of the final database on
sign-off's extraction. This record gives its figures for the sixth run (commit ``53af4f9``) and what
they say about the SRAM clocks.

The check was run on the sixth run's final database and sign-off folder, which are kept outside the
work tree (``R`` below stands for that run's build folder):

.. code-block:: text

   make clock-tree FINAL_ODB=$R/flow/results/asap7/dethead/base/6_final.odb CLOCK_SIGNOFF=$R/signoff/dethead \
     OWN_OPENROAD="openroad -exit -no_splash -threads 2"
   clock_tree PASS core_clk, cfg_clk, tck at SS, TT, FF: every register and SRAM clock pin reached by a
   propagated clock, tree wires extracted

Each corner is loaded alone in an OpenROAD session of its own, about 70 s each and 3 min 34 s for the
three. The Liberty views are those that sign-off read (its own copies of the sequential views, the
kit's other views and the three SRAM views), and the constraints are ``6_final.sdc`` with its OCV
derates removed, so the figures are nominal. A sink's latency is the late arrival of its clock at the
pin's active edge, less the time of the source edge. ASAP7 has one set of extraction rules, so
sign-off's three SPEF files are identical and the corners differ only in their Liberty views. All
2,164 drivers on the sinks' clock paths carry extracted wires at every corner.

Figures
-------

Latency and skew in ps. The offset is the SRAM mean less the register mean of ``core_clk``.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - count
     - min
     - max
     - mean
     - skew
     - offset
   * - ``core_clk``
     - SS
     - registers
     - 12,090
     - 353.1
     - 455.7
     - 389.8
     - 102.6
     -
   * - ``core_clk``
     - SS
     - SRAMs
     - 13
     - 313.3
     - 484.3
     - 408.9
     - 171.0
     - +19.1
   * - ``cfg_clk``
     - SS
     - registers
     - 604
     - 410.6
     - 491.9
     - 419.9
     - 81.3
     -
   * - ``tck``
     - SS
     - registers
     - 390
     - 116.0
     - 238.8
     - 210.4
     - 122.8
     -
   * - ``core_clk``
     - TT
     - registers
     - 12,090
     - 258.1
     - 327.9
     - 288.2
     - 69.8
     -
   * - ``core_clk``
     - TT
     - SRAMs
     - 13
     - 242.0
     - 363.9
     - 307.1
     - 122.0
     - +18.9
   * - ``cfg_clk``
     - TT
     - registers
     - 604
     - 300.9
     - 339.4
     - 307.4
     - 38.4
     -
   * - ``tck``
     - TT
     - registers
     - 390
     - 84.5
     - 169.3
     - 152.5
     - 84.7
     -
   * - ``core_clk``
     - FF
     - registers
     - 12,090
     - 206.2
     - 269.3
     - 231.8
     - 63.1
     -
   * - ``core_clk``
     - FF
     - SRAMs
     - 13
     - 196.7
     - 296.1
     - 250.1
     - 99.4
     - +18.3
   * - ``cfg_clk``
     - FF
     - registers
     - 604
     - 237.4
     - 257.7
     - 242.5
     - 20.3
     -
   * - ``tck``
     - FF
     - registers
     - 390
     - 68.1
     - 131.9
     - 121.0
     - 63.8
     -

Sign-off's report of the same run gives mean register arrivals at SS of 381.9 ps for ``core_clk``,
413.2 ps for ``cfg_clk`` and 204.9 ps for ``tck``. Sign-off's SDC helper takes each arrival midway
between the derated early and late arrivals, and its means lie 6 to 8 ps below these nominal late
ones. The
difference was not traced further. The configuration tree's mean sits 30 ps after the core's at SS,
19 ps at TT and 11 ps at FF.

SRAM clocks
-----------

Arrival and offset from the register mean in ps. The distance is taken from the leaf buffer's output
to the SRAM clock pin, as the flow takes it when it chooses the leaf. The feed is the delay from the
leaf buffer's output to the SRAM clock pin, the SRAM's own buffer included.

.. list-table::
   :header-rows: 1

   * - SRAM
     - leaf buffer
     - distance (um)
     - leaf at SS
     - feed at SS
     - arrival at SS
     - offset at SS
     - offset at FF
   * - line buffer 0
     - ``clkbuf_leaf_0_core_clk``
     - 89.9
     - 273.6
     - 74.0
     - 347.6
     - -42.2
     - -2.7
   * - line buffer 1
     - ``clkbuf_leaf_0_core_clk``
     - 95.7
     - 273.6
     - 74.0
     - 347.6
     - -42.2
     - -2.6
   * - line buffer 2
     - ``clkbuf_leaf_34_core_clk_regs``
     - 100.7
     - 403.9
     - 68.5
     - 472.4
     - +82.6
     - +55.0
   * - line buffer 3
     - ``clkbuf_leaf_56_core_clk``
     - 96.9
     - 243.3
     - 70.0
     - 313.3
     - -76.5
     - -29.9
   * - NMS kept boxes
     - ``delaybuf_27_core_clk``
     - 25.0
     - 283.4
     - 44.2
     - 327.6
     - -62.2
     - -35.1
   * - payload 0
     - ``delaybuf_26_core_clk``
     - 41.6
     - 313.1
     - 43.0
     - 356.1
     - -33.7
     - -18.8
   * - payload 1
     - ``delaybuf_26_core_clk``
     - 19.5
     - 313.1
     - 42.0
     - 355.1
     - -34.7
     - -19.8
   * - weights 0
     - ``clkbuf_leaf_1_core_clk_regs``
     - 53.9
     - 425.9
     - 58.3
     - 484.2
     - +94.4
     - +64.2
   * - weights 1
     - ``clkbuf_leaf_1_core_clk_regs``
     - 46.6
     - 425.9
     - 58.4
     - 484.3
     - +94.5
     - +64.3
   * - weights 2
     - ``clkbuf_leaf_2_core_clk_regs``
     - 42.0
     - 406.1
     - 51.7
     - 457.8
     - +68.0
     - +40.1
   * - weights 3
     - ``clkbuf_leaf_2_core_clk_regs``
     - 40.9
     - 406.1
     - 51.2
     - 457.3
     - +67.5
     - +39.6
   * - weights 4
     - ``clkbuf_leaf_9_core_clk_regs``
     - 41.1
     - 402.9
     - 51.7
     - 454.6
     - +64.8
     - +40.8
   * - weights 5
     - ``clkbuf_leaf_10_core_clk_regs``
     - 47.9
     - 403.7
     - 54.1
     - 457.8
     - +68.0
     - +42.9

The four line-buffer SRAMs are fed from leaves 89.9 to 100.7 um away. At SS banks 0 and 1 arrive
42 ps before the registers' mean, bank 3 77 ps before and bank 2 83 ps after it. At FF the same four
sit at -3, -3, -30 and +55 ps. The long feed does not set these offsets. It costs 68 to 74 ps at SS
against 42 to 58 ps for the feeds of 20 to 54 um, and the slew at every SRAM clock pin is 28 to 29 ps
at SS and 16 to 17 ps at FF.

The offsets come from the level of the leaf. The tree builder made two trees of ``core_clk``. The
leaves of ``core_clk`` drive the clock gates, and those of ``core_clk_regs`` drive registers. The
nearest leaf buffer belongs to the clock-gate level for line-buffer banks 0, 1 and 3, the NMS SRAM and
both payload SRAMs, and to the register level for bank 2 and the six weight SRAMs. The clock-gate
leaves that feed SRAMs switch at 243 to 313 ps at SS and the register leaves at 403 to 426 ps. The
SRAM arrivals therefore spread over 171 ps at SS and 99 ps at FF, while their mean stays within 19 ps
of the registers'.

If the SRAM clock pins stayed on the tree, the tree builder would take them as macro sinks. In the
stock trial (Clock tree trial with stock settings) it put the 13 SRAMs on its macro tree together with
the clock gates and balanced that tree against the register branches only coarsely. The core clock
then arrived 341 ps apart at the flops and hold repair inserted 15,010 buffers. The sign-off tool's
notes on closing (section asap7, at 20,000 cells and more) describe the same on another design, with
an SRAM clocked 150 ps before its flops and 165 ps of spread over 14 SRAMs. The builder can reach the
pins, but only at the level of the clock gates, which in this tree switches 90 to 183 ps ahead of the
register leaves at SS, and without balancing them to the registers. This was not rerun on the sixth run's placement. Hanging the
pins on the nearest leaf net without a buffer was tried in the fifth run (Fifth run, stopped in the
tree stage) and gave 161 ps of wire delay and 365 ps of slew at a line-buffer clock pin at FF.

Choosing the leaf by its arrival as well as its distance would narrow the SRAM spread. It was not
tried. It moves the hold margin at the SRAM inputs, which need about 50 ps at every corner.

Pass rule and fault case
------------------------

The check passes when, at every corner, every register and SRAM clock pin is reached by a propagated
clock, every SRAM of the database is among them, every driver on the sinks' clock paths carries
extracted wires and every line of the figures parses. A missing extraction, or one older than the
database, fails it. Neither the design specification nor the sign-off limits set a limit on insertion
delay or skew, so none is applied here. Clock slew and port skew are judged by sign-off.

``make clock-tree-fault`` on the same database opens the clock pin of weight SRAM 2 and of
``u_cfg_reset_sync.u_second`` at SS, and runs FF without an extraction. It ended as planted:

.. code-block:: text

   failure SS: register clock pin u_cfg_reset_sync.u_second/CLK not reached, no clock arrives
   failure SS: sram clock pin u_weight_store.bank[2].u_sram.u_macro/clk not reached, no clock arrives
   failure SS: 12 SRAM clock pins reached of 13 macros
   failure FF: no parasitics, build/own/clock_tree_fault/no_signoff/parasitics/FF.spef is missing
   clock_tree FAIL 4 failures at SS, FF

Not checked
-----------

Only the late arrival is read, so skew under OCV with early and late arrivals is not reported. The
figures are for the functional constraints written with the database, not for the shift, mbist and
tap modes. The clock pins of the clock gates are not counted as sinks. ``make clock-tree`` was not
run inside ``make own-checks``.

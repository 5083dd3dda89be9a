Trial placement at 64 entries
=============================

The first placement of the full design ran ``make place`` (timing- and routability-driven global
placement, resize, detailed placement) on the RTL at 64 entries, commit ``c1990d7`` with the working-tree
fixes later committed as ``cb64563``. It decided the floorplan and showed one constraint conflict.

Floorplan
---------

The core came out at 291.816 x 208.44 um (aspect 1.400) and 53.50% utilization by the plan's definition
(cells, taps and macros over the core), with the die 293.976 x 210.6 um. The line-buffer macros stand along
the south edge as mirrored pairs (R180, MX) and the weight macros along the north edge (MY, R0), each pair
with its pins on a 12 um channel. The payload and kept-box macros are stacked on the east edge in the
southeast corner. Rows are cut at the northeast keep-out, because tapcell ignores placement blockages.

Channels (review case R8)
-------------------------

The channel density counts every cell inside the 12 um gap. Routing use is the global router's.

.. list-table::
   :header-rows: 1

   * - channel
     - cell density
     - routing use
   * - line buffer 0/1, 2/3
     - 25.4% / 23.7%
     - 31% / 24% (M3 at most 57%)
   * - weights 0/1, 2/3, 4/5
     - 17.5% / 18.3% / 22.9%
     - 27% / 31% / 33%

The channels are light, so no fence was put on the output registers. Global routing after placement
reported no overflow on any layer (16.7% of the resources in use, 798 mm of wire).

Timing after detailed placement (review case R9)
------------------------------------------------

Slow corner with scan flops swapped in (12,839 SDFH), 262 clock gates, 5% derates, 28 ps setup
uncertainty and ideal clocks:

.. code-block:: text

   Group                                 Slack
   path delay                            -99.2
   cfg_clk                               436.4
   core_clk                               58.9
   tck                                  4755.6

The core clock meets the 47 ps target of the plan with 58.9 ps to spare. Fast-corner hold is -6.7 ps on
the core clock before the clock tree and hold repair.

The ``path delay`` group holds the five AXI4-Lite ready and valid outputs that are cut off by the raw
``cfg_rst_n`` pin (review case R6):

.. code-block:: text

   s_axil_wready (output)                  0.0   99.2  -99.2 (VIOLATED)
   s_axil_bvalid (output)                  0.0   97.9  -97.9 (VIOLATED)
   s_axis_tready (output)                518.0  406.0  112.0 (MET)

The limits require an AXI4-Lite output delay of at least half the configuration period (943 ps) and
bound every asynchronous path at 943 ps, and the timer subtracts the output delay from that bound, so
no gate delay can meet it. The stream gates have 425 and 380 ps output delays and meet. This is a
conflict between two locked limits, not a design fault. It stays open in the sign-off pending list once
the whole run is made, with its figure.

Other figures
-------------

Placed instances 76,260 (70,009 cells, 6,238 taps and end caps, 13 macros), cell area 10,729 um2.
Threshold flavours of placed cells: SLVT 10.5%, LVT 25.9%, RVT 63.5%, inside the 35% SLVT limit.
Run times on 8 threads: synthesis about 290 s, floorplan 177 s, global placement 587 s, resize 233 s,
detailed placement 244 s.

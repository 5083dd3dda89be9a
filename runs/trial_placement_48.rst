Trial placement at 48 entries
=============================

``make place`` on commit ``cb64563`` (LIST_DEPTH 48), the same flow and floorplan as the run at 64
entries. Figures were read from ``3_place.odb`` with estimated placement parasitics, the slow and fast
corners loaded, ideal clocks and 5% derates.

.. list-table::
   :header-rows: 1

   * - figure
     - 64 entries
     - 48 entries
   * - placed instances (cells, taps and end caps, macros)
     - 76,260
     - 73,680 (67,429, 6,238, 13)
   * - cell area
     - 10,729 um2
     - 10,369 um2
   * - scan flops, clock gates
     - 12,839, 262
     - 12,429, 259
   * - utilization (cells, taps, macros over the core)
     - 53.5%
     - 52.9%
   * - SLVT share of cells
     - 10.5%
     - 10.4%
   * - slow setup WNS, core_clk
     - +58.9 ps
     - +73.7 ps
   * - slow setup WNS, cfg_clk
     - +436.4 ps
     - +233.1 ps
   * - fast hold WNS, core_clk (before the tree)
     - -6.7 ps
     - -5.7 ps
   * - reset-pin paths to AXI4-Lite outputs
     - -99.2 ps
     - -98.3 ps

The worst core path is the line-buffer write data into ``wd_in`` of a 256x256 macro (791 ps of 865 ps
required), followed by the clock-gate enable of the stream input's main register. The plan's target of
47 ps of the period is met with 73.7 ps of positive slack, before clock tree and routing.

.. code-block:: text

   u_line_buffer.bank[1].u_sram.u_macro/wd_in[129] (fakeram7_256x256)  865.0  791.3   73.7 (MET)
   u_axis_in.u_main_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)  847.0  765.8   81.2 (MET)

``check_floorplan.tcl`` on the placed database: core 291.82 x 208.44 um, aspect 1.400, utilization
52.91%, floorplan clean. The core is the same as at 64 entries because the row count is rounded so
that every macro stays flush with the core edge.

The macro timing views are typical only, so every figure that involves a macro pin is an estimate.
Clock tree, routing and extraction were not run. The AXI4-Lite reset-gate conflict of the run at 64
entries is unchanged.

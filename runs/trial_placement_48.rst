Trial placement at 48 entries
=============================

``make place`` on commit ``cb64563`` (LIST_DEPTH 48), the same flow and floorplan as the run at 64
entries. A first pass on the working tree just before that commit (without the reset of
``m_axis_tlast``) gave 73,680 instances and +73.7 ps on the core clock; the figures below are from the
rerun on the commit itself, made as the first stage of the clock tree trial. Figures were read from ``3_place.odb`` with estimated placement parasitics, the slow and fast
corners loaded, ideal clocks and 5% derates.

.. list-table::
   :header-rows: 1

   * - figure
     - 64 entries
     - 48 entries
   * - placed instances (cells, taps and end caps, macros)
     - 76,260
     - 73,960 (67,709, 6,238, 13)
   * - cell area
     - 10,729 um2
     - 10,411 um2
   * - scan flops, clock gates
     - 12,839, 262
     - 12,430, 259
   * - utilization (cells, taps, macros over the core)
     - 53.5%
     - 53.0%
   * - SLVT share of cells
     - 10.5%
     - 10.4%
   * - slow setup WNS, core_clk
     - +58.9 ps
     - +59.8 ps
   * - slow setup WNS, cfg_clk
     - +436.4 ps
     - +414.8 ps
   * - fast hold WNS, core_clk (before the tree)
     - -6.7 ps
     - -3.6 ps
   * - reset-pin paths to AXI4-Lite outputs
     - -99.2 ps
     - -98.3 ps

The worst core path ends at the clock-gate enable of the stream input's main register (783 ps of
843 ps required), followed by a candidate-list bank register. The plan's target of 47 ps of the period
is met with 59.8 ps of positive slack, before clock tree and routing.

.. code-block:: text

   u_axis_in.u_main_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)  842.8  783.0   59.8 (MET)
   u_cand_list.g_bank[1].u_bank.score[3][1]$_DFFE_PN_/D (SDFHx1_ASAP7_75t_L)  884.4  764.6  119.8 (MET)

``check_floorplan.tcl`` on the placed database: core 291.82 x 208.44 um, aspect 1.400, utilization
52.99%, floorplan clean. The core is the same as at 64 entries because the row count is rounded so
that every macro stays flush with the core edge.

The macro timing views are typical only, so every figure that involves a macro pin is an estimate.
Clock tree, routing and extraction were not run. The AXI4-Lite reset-gate conflict of the run at 64
entries is unchanged.

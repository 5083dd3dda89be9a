Hold slack from global route to sign-off
========================================

The flow repairs hold after the clock trees and after global routing with ``HOLD_SLACK_MARGIN`` = 15 ps,
with the slow and fast corners loaded together and the global-route parasitic estimate. Sign-off times
each corner alone from the extracted SPEF with 5% on-chip variation. This record measures how far every
hold endpoint moved between the two on the sixth run (commit ``53af4f9``) and derives the margin from
that spread. All figures below are from that run.

Method
------

``scripts/hold_spread.tcl`` loads ``5_1_grt.odb`` and ``5_1_grt.sdc`` as the flow's global-route stage
does (both corners, the flow's layer RC and routing-layer hooks, propagated clocks, ``estimate_parasitics
-global_routing``) and writes the hold slack of every endpoint at each corner. ``scripts/hold_spread.py``
pairs these with the per-endpoint hold slacks that sign-off wrote to ``sta.tsv`` for each mode and corner,
so the final side is the sign-off timer's own result on ``6_final.odb`` with ``FF.spef``. The endpoint kind
is taken from the final netlist. A hold buffer counts when it drives the endpoint pin directly.

.. code-block:: text

   CORNERS="slow fast" SLOW_LIB_FILES=... FAST_LIB_FILES=...     (the read_liberty lines of 5_1_grt.log)
   PLATFORM_DIR=/opt/orfs/flow/platforms/asap7
   LAYER_PARASITICS_FILE=<clone>/flow/scripts/set_rc.tcl PRE_GLOBAL_ROUTE_TCL=<clone>/flow/scripts/route_layers.tcl
   HOLD_ODB=<results>/5_1_grt.odb HOLD_SDC=<results>/5_1_grt.sdc HOLD_SLACKS=grt_hold.tsv
   openroad -no_splash -no_init -threads 4 -exit scripts/hold_spread.tcl

   HOLD_SLACKS=grt_hold.tsv HOLD_NETLIST=<results>/6_final.v HOLD_DELTAS=hold_deltas.tsv HOLD_BIN=4 \
   HOLD_PAIRS="func:FF:fast:<signoff>/timing/func/FF/sta.tsv func:SS:slow:<signoff>/timing/func/SS/sta.tsv" \
   python3 scripts/hold_spread.py

All 28,758 hold endpoints appear on both sides. The flagged endpoint reads +17.5 ps at the fast corner here
and -1.3 ps at sign-off FF, so it lost 18.9 ps. The flow's own +15.0 ps is the repair's worst slack, not this
endpoint's.

Spread
------

Change of hold slack, sign-off minus global route, in ps. FF is compared with the flow's fast corner and
SS with its slow corner. Endpoints within 40 ps at global route are the ones that a margin must protect.

.. list-table::
   :header-rows: 1

   * - endpoints (func, FF)
     - count
     - mean
     - sigma
     - 1%
     - worst
   * - all
     - 28,758
     - +0.45
     - 5.47
     - -11.62
     - -55.71
   * - under 40 ps at global route
     - 16,715
     - +0.36
     - 4.70
     - -7.72
     - -20.61
   * - of these, crossing core_clk to cfg_clk
     - 4
     - -18.20
     - 3.10
     - 
     - -20.61
   * - of these, SRAM pins
     - 1,315
     - +10.31
     - 9.13
     - -8.63
     - -18.50
   * - of these, scan inputs
     - 10,183
     - -0.55
     - 1.15
     - -3.61
     - -14.72
   * - of these, other register inputs
     - 3,437
     - -1.51
     - 2.67
     - -9.27
     - -13.56
   * - of these, behind a hold buffer
     - 1,517
     - -0.63
     - 1.50
     - -4.91
     - -7.21
   * - of these, crossing cfg_clk to core_clk
     - 259
     - +16.08
     - 2.19
     - +11.45
     - +0.68

At SS the spread is wider (sigma 8.79 ps, worst -67.6 ps) but only 10 endpoints lie within 40 ps at the slow
corner, and none fails, so FF sets the margin. The mbist mode gives the same figures as func. In shift and tap
both clocks run at 10 ns, so crossings and shift paths change for reasons other than parasitics there.

Histogram for func at FF against the fast corner, 4 ps bins:

.. code-block:: text

   change (ps)      endpoints
   -56 .. -52            1
   -52 .. -36            0
   -36 .. -32            2
   -32 .. -28            3
   -28 .. -24            5
   -24 .. -20           25
   -20 .. -16           66
   -16 .. -12          161
   -12 ..  -8          511
    -8 ..  -4        1,843
    -4 ..   0       16,512
     0 ..  +4        4,757
    +4 ..  +8        2,633
    +8 .. +12        1,070
   +12 .. +16          482
   +16 .. +20          339
   +20 .. +24          162
   +24 .. +28           98
   +28 .. +32           54
   +32 .. +40           34

Kinds
-----

The two directions of the core_clk and cfg_clk crossing move by about the same amount in opposite senses
(-18.2 ps from core_clk to cfg_clk on all 20 endpoints, +15.1 ps the other way on 300). That is a shift of
the skew between the two trees from the estimate to the extraction, not scatter, and it is the largest
decline near the margin. SRAM inputs gain on average but have the widest scatter (sigma 9 ps), and ``ce_in``
of ``u_line_buffer.bank[2]`` lost 18.5 ps. Short paths behind hold buffers move least (worst -7.2 ps), so the
buffers themselves correlate well. The worst declines overall (-55.7 ps) are on output ports with over 100 ps
of slack. Their output delays are referenced to a different clock pin in the flow's written SDC than in
sign-off, so that part is a constraint difference.

Margin
------

``HOLD_SLACK_MARGIN`` should be 25 ps. The worst decline among endpoints within 40 ps at global route is
20.6 ps (crossing) and 18.5 ps (SRAM pin), so 25 ps leaves 4.4 ps above the worst measured case. A margin of
20 ps would have left the SRAM pin at +1.5 ps and the crossing at -0.6 ps.

.. list-table::
   :header-rows: 1

   * - margin (ps)
     - endpoints between 15 ps and the margin at global route
     - missing slack in total (ns)
   * - 20
     - 5,237
     - 12.6
   * - 25
     - 9,785
     - 50.7
   * - 30
     - 13,065
     - 

At 25 ps the 9,785 endpoints are 7,331 scan inputs, 1,371 other register inputs, 507 SRAM pins, 362
already behind hold buffers and 214 crossings. Their average shortfall is 5.2 ps, so one buffer per endpoint
is the upper bound, about 9,800 more hold buffers (BUFx2 at 0.073 um2, about 710 um2) against the 6,155 of
the sixth run. The
setup risk is small because the worst setup slack of these endpoints at sign-off SS (func) is +85.6 ps, and
only 2 are under 100 ps. The scan inputs count only because the flow leaves ``scan_en`` free.

A cheaper split would keep 20 ps and add hold uncertainty to the core_clk to cfg_clk crossing in the flow's
constraints only. It still leaves the SRAM inputs without spare, so it was not chosen.

Not checked
-----------

The flow's repair was not rerun with 25 ps, so the buffer count is an estimate from the slack shortfall.
The TT corner is not loaded in the flow and was not compared. The cause of the skew shift between the two
clock trees was inferred from the two crossing directions, not traced in the trees.

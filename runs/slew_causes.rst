Slew failures at sign-off and their causes
==========================================

Sign-off of the sixth run (commit ``53af4f9``) found pins over the 320 ps Liberty limit at every corner:
41 at SS (worst 343.5 ps at ``place8216/A``), 16 at TT and 90 at FF (worst 335.4 ps at ``_076527_/A``). The
flow runs ``repair_design`` with ``SLEW_MARGIN`` = 20, so it aims at 256 ps, after placement and after global
routing. All figures below are from the sixth run.

Method
------

``scripts/slew_nets.tcl`` reads the failing pins from the sign-off ``max_slew.rpt`` files and reports, for each
pin, its net, driver, fanout and kind, and the slew at every loaded corner. It also writes the driver's input
and output slew and the pin and wire load of each failing net. It ran twice, once on ``5_1_grt.odb`` as the
flow's global-route stage sees it (slow and fast corners, ``estimate_parasitics -global_routing``) and once on
the sign-off ``final.odb`` with sign-off's SS and FF libraries and ``FF.spef`` read for both corners. The second
run reproduces the sign-off slews (343.5 ps at ``place8216/A`` at SS, 327.7 ps at ``_070535_/A1`` at FF).
``scripts/net_layers.py`` gives the routed length per layer from ``6_final.def``.

.. code-block:: text

   SLEW_REPORTS="SS <signoff>/timing/func/SS/max_slew.rpt TT ... FF ..." SLEW_NETS=grt_slew.tsv
   SLEW_ODB=<results>/5_1_grt.odb SLEW_SDC=<results>/5_1_grt.sdc SLEW_TARGETS="256 224 192" SLEW_FANOUTS="24 32 48 64"
   (corners, libraries and hooks as for scripts/hold_spread.tcl)
   openroad -no_splash -no_init -threads 4 -exit scripts/slew_nets.tcl

   CORNERS="ss ff" SS_LIB_FILES=... FF_LIB_FILES=...   (the library lists of the sign-off sta.tcl)
   SIGNOFF_MODE=func SLEW_ODB=<signoff>/layout/final.odb SLEW_SPEF=<signoff>/parasitics/FF.spef
   SLEW_SDC=<clone>/constraints/func.sdc SLEW_NETS=final_slew.tsv      (run from the clone's root)
   openroad -no_splash -no_init -threads 4 -exit scripts/slew_nets.tcl

   SLEW_NETS=grt_slew.tsv SLEW_DEF=<results>/6_final.def SLEW_LAYERS=final_layers.tsv python3 scripts/net_layers.py

Failing nets
------------

Every failing pin sits on one of five nets. None is a clock, scan, tie or macro net. Four are driven by
buffers that ``repair_design`` inserted at placement (``place`` names).

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - fanout
     - routed length (um)
     - layers (um)
     - pins over SS / TT / FF
     - sign-off worst (ps)
     - global route, slow / fast (ps)
   * - ``net9902``
     - ``place9903`` BUFx10_ASAP7_75t_L
     - 111
     - 81.5, 334 vias
     - M2 28.4, M3 44.9, M4 8.2
     - 36 / 16 / 50
     - 335.4 (FF)
     - 230.4 / 216.3
   * - ``net9502``
     - ``place9503`` BUFx10_ASAP7_75t_L
     - 150
     - 87.1, 410 vias
     - M2 38.1, M3 44.2, M4 4.8
     - 0 / 0 / 40
     - 328.9 (FF)
     - 223.1 / 209.2
   * - ``net8216``
     - ``place8217`` BUFx2_ASAP7_75t_L
     - 4
     - 175.7
     - M6 150.6, M5 11.4
     - 2 / 0 / 0
     - 343.5 (SS)
     - 250.0 / 157.8
   * - ``net8335``
     - ``place8336`` BUFx2_ASAP7_75t_L
     - 3
     - 184.1
     - M6 147.1, M5 26.2
     - 1 / 0 / 0
     - 339.9 (SS)
     - 252.1 / 155.8
   * - ``_023988_``
     - ``_069067_`` OAI22x1_ASAP7_75t_R
     - 1
     - 81.5
     - M6 57.0, M5 23.4
     - 2 / 0 / 0
     - 326.9 (SS)
     - 246.9 / 123.3

The global-route estimate caught none of them. Its highest slew on a failing pin was 252.1 ps, under the
256 ps target. On ``5_1_grt.odb`` only 9 pins in the design are over 256 ps at slow and 7 at fast. Sign-off
slews are 1.53 to 1.62 times the estimate on the two wide nets at FF and 1.32 to 1.37 times on the three
long nets at SS.

Load and drive per net, estimate against extraction (fF and ps):

.. list-table::
   :header-rows: 1

   * - net, corner
     - pin load
     - wire load, estimate / extracted
     - driver output slew, estimate / extracted
   * - ``net9902``, FF
     - 93.5
     - 16.8 / 14.9
     - 73.1 / 45.1
   * - ``net9902``, SS
     - 79.3
     - 16.8 / 14.9
     - 142.7 / 135.3
   * - ``net8216``, SS
     - 2.1
     - 31.2 / 40.2
     - 219.9 / 282.3
   * - ``net8335``, SS
     - 1.6
     - 32.5 / 40.5
     - 224.1 / 280.3
   * - ``_023988_``, SS
     - 0.5
     - 14.1 / 19.2
     - 245.8 / 323.9

Causes
------

On ``net9902`` and ``net9502`` a BUFx10 drives 111 and 150 inputs packed into about 85 um of M2 and M3 with
hundreds of vias. The driver's own output slew is small (45 ps at FF), and the slew at the inputs is set by
the wire and via resistance charging about 100 fF of pins. The estimate gives about the same wire
capacitance but a faster driver edge and much lower slew at the far pins, so it sees far less resistance.
The short local wiring and the via stacks of a dense cluster are where it falls short.

This is also why FF fails more pins than SS. The fast Liberty gives larger input capacitance (OA21x2 ``A1``
0.618 fF at FF, 0.555 at TT, 0.513 at SS, NAND2x1 ``A`` 1.079, 0.990 and 0.925 fF), so ``net9902`` carries
93.5 fF of pins at FF against 79.3 fF at SS. With a resistive net the far-end slew follows that load and the
stronger driver does not help. The other candidates were ruled out. Every corner has a 320 ps
``max_transition`` on these pins and the same table ranges (input slew to 320 ps, BUFx10 load to 368.64 fF).
``FF.spef``, ``SS.spef`` and ``TT.spef`` are byte-identical, one extraction. The flow's repair loads the same FF
libraries as its fast corner, so FF was not an unseen corner. In the estimate, drive still dominates, which
puts FF below SS (216 against 230 ps).

On ``net8216``, ``net8335`` and ``_023988_`` a weak driver (BUFx2 at L, or an OAI22x1) drives 80 to 185 um of
mostly M6. These fail only at SS, where the driver is slowest. The estimate prices M6 too low. Over the 481
routed nets of at least 30 um with 85% or more on M6, the extraction gives a median of 0.199 fF/um and 16.3
ohm/um (via resistance included), against 0.176 fF/um and 11.9 ohm/um in the platform's layer RC. M5 and M7
are also low in resistance.

.. list-table::
   :header-rows: 1

   * - layer
     - nets
     - extracted (fF/um, ohm/um)
     - flow's estimate (fF/um, ohm/um)
   * - M4
     - 262
     - 0.193, 24.2
     - 0.189, 20.3
   * - M5
     - 140
     - 0.154, 22.3
     - 0.172, 19.3
   * - M6
     - 481
     - 0.199, 16.3
     - 0.176, 11.9
   * - M7
     - 26
     - 0.181, 15.3
     - 0.147, 12.5

Fixes
-----

For the wide nets, a fanout limit makes ``repair_design`` split the clusters at both stages. The limit must
be set in the stage hooks because the placement stage does not write its constraints forward. Sign-off reads
its own constraints, so its fanout check does not change. Add ``export PRE_RESIZE_TCL =
flow/scripts/resize_pre.tcl`` to the placement settings, with this line in the new script, and the same line
in ``flow/scripts/route_layers.tcl``:

.. code-block:: tcl

   set_max_fanout 64 [current_design]

On ``5_1_grt.odb`` 51 signal nets have a fanout over 64 (215 over 48, 469 over 32).

For the long nets, the flow's layer RC in ``flow/scripts/set_rc.tcl`` should follow the extraction, so that
both ``repair_design`` runs see the M5 to M7 wires as sign-off does. After the platform's values are sourced:

.. code-block:: tcl

   set_layer_rc -layer M5 -resistance 2.23E-02 -capacitance 1.54E-01
   set_layer_rc -layer M6 -resistance 1.63E-02 -capacitance 1.99E-01
   set_layer_rc -layer M7 -resistance 1.53E-02 -capacitance 1.81E-01

``SLEW_MARGIN`` stays at 20. A wider margin would have to reach about 35% to cover the wide nets, and on
``5_1_grt.odb`` 1,437 pins already exceed 224 ps at slow (12,994 exceed 192 ps), so a margin is the costly
way to cover an estimate that is wrong on a few nets.

Not checked
-----------

Neither fix was run through the flow, so the slews after the fixes are not measured. The layer figures are
medians of per-net resistance and capacitance over nets that run mostly on one layer, not a fitted
correlation. Wire length and layers at global route were not read, so the estimate's shortfall on the wide
nets is inferred from their capacitance and driver slew.

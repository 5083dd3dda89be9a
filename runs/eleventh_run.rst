Eleventh run
============

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of ``1996ade`` with an empty ``build/``, the
first whole run of release 1.2: release 1.1's RTL with the five mends and the test-mode reset
constraints. The clone was brought to ``eb80df2`` during detailed routing, before its sign-off began.
The commits between change the documents and the bench only, none of them an input of a flow stage.
The whole make took 3 h 4 min 48 s (20:26:59 to 23:31:47), detailed routing 1 h 39 min 49 s on eight
threads with a 38.8 GB peak.

Stops before it
---------------

Two earlier starts of the same run were stopped by hand. The first, from ``2d862ef``, was stopped at
placement once the test-mode SDC was read on the synthesized netlist: the pin's wire to the first
``reset_sync`` flop read -21.6 ps of hold in shift mode with ideal clocks. Scan mode bypasses all three
stages, so that flop got a hold false path in the test modes, with its proof in
``tests/formal/reset_bypass.sby`` (``6554d1b``, ``13b70a9``). The second, from ``6554d1b``, was stopped
after the tree stage when reading the RTL for the specification showed that the delayed clear of the
frame toggles let a trailer on offer at the core's reset entry flip them one edge later, with
``m_axis_tvalid`` already gated low, and set FRAME_DONE for a beat never delivered. ``axis_out`` now
flips the toggles only while the domain is out of reset (``1996ade``), and the bench's resets run fails
on the earlier ``axis_out`` with that false FRAME_DONE.

Reset pins in the test modes
----------------------------

The flow times the function mode only, so nothing repairs the reset pins' new test-mode hold paths.
They were read at the tree stage with the test-mode SDCs, placement parasitics and the fast corner
(OpenSTA on ``4_cts.odb``), and again on sign-off's extraction of the final block:

.. code-block:: text

   tree stage, tap mode, FF
   u_core_reset_west.u_flop/D (SDFHx1_ASAP7_75t_R)  293.94  358.06   64.12 (MET)
   u_cfg_reset_north.u_flop/D (SDFHx1_ASAP7_75t_R)  284.51  303.49   18.98 (MET)

   sign-off extraction, tap mode, FF
   u_cfg_reset_north.u_flop/D (SDFHx1_ASAP7_75t_R)  282.18  292.68   10.51 (MET)
   u_cfg_reset_bvalid.u_flop/D (SDFHx1_ASAP7_75t_R)  282.13  292.66   10.54 (MET)
   u_core_reset_west.u_flop/D (SDFHx1_ASAP7_75t_R)  277.13  297.31   20.18 (MET)
   u_core_reset_east.u_flop/D (SDFHx1_ASAP7_75t_R)  276.68  297.22   20.54 (MET)

The shortest paths are those into the reset copies, whose scan-mode input is the pin through two
gates. The shift mode reads the same. The margin rests on placement alone and is not held by any stage.

Sign-off
--------

``signoff run signoff/dethead.toml --record``: SIGNOFF FAIL, 26 checks passed and ``sdc`` failed on two
items:

.. code-block:: text

   fail input_delay/shift: cfg_rst_n, core_rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 5] ns against the mean clock arrival at SS)
   fail input_delay/tap: cfg_rst_n, core_rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 5] ns against the mean clock arrival at SS)

The SDC gave the pins their new budget, but the configuration named none for them. A
``[[timing.port]]`` entry now gives both pins half the shift period in the shift and tap modes, as for
the scan ports (``c06ac6a``). With it, ``signoff run signoff/dethead.toml --only sdc`` on the same
database passed 44 of 44 items in 564 s. CI on a clean clone of ``eb80df2`` failed on the same two
items in its early run.

.. list-table::
   :header-rows: 1

   * - figure
     - ninth run (release 1.0)
     - eleventh run (release 1.2)
   * - synthesized cells
     - 68,310
     - 67,973
   * - setup at SS, function mode
     - +9.3 ps
     - +19.5 ps
   * - hold at FF, every mode
     - +8.7 ps
     - +3.4 ps (shift), +3.6 ps (others), on scan inputs
   * - wire
     - 708,528 um
     - 710,716 um
   * - registers proved by ``rtl``
     - 13,086 of 13,086
     - 13,357 of 13,357
   * - mutants
     - all caught
     - 30 of 30 and 20 of 20
   * - coverage
     - 100% and 100%
     - 100% of 1,567 lines and of 845 branches
   * - IR drop
     - VDD 2.02%, VSS 1.39%
     - VDD 2.02%, VSS 1.28%
   * - placed logic cells, SLVT share
     - 83,963, 8.5%
     - 85,760, 7.0%

Own checks
----------

All passed: 16 chains of 792 and 793 flops with 259 lockup latches (the four reset copies are scan
flops on the chains in a whole run), shift through all 16 chains in 817 cycles, BIST through the TAP
in 2,704 core cycles with no errors on 13 macros, SLVT 7.0%, floorplan, four-state reset and clock
trees. The hand-off was not built, since the sign-off exited 1.

Not checked
-----------

The whole sign-off has not run with the port entry, so release 1.2 has no SIGNOFF PASS from one run. The hand-off views of release 1.2 and their
comparison with flat timing were not built. In the final database the west copy stands 21.5 um from
the ``s_axis_tready`` register, the east copy 6.6 um from the ``m_axis_tvalid`` register and the north
copies 2 to 4 um from theirs, where release 1.1 placed each beside its register. The effect on the
models is not measured.

``layout_routed.png`` and the drop maps ``ir_vdd.png``, ``ir_vss.png`` and ``ir_summary.txt`` are this
run's, made by ``make pictures`` in the clone. ``scan_chains.rst`` and ``signoff.csv`` are as the run
wrote them.

Twelfth run
===========

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of ``4cd6460`` with an empty ``build/``, the
closing run of release 1.2. The clone was brought to ``fe77488`` during detailed routing, before its
sign-off began. That commit changes the bench, its test plan and the README, none of them an input of
a flow stage. The whole make took 3 h 10 min 4 s (01:29:06 to 04:39:10) and exited 0, detailed routing
1 h 24 min 21 s on eight threads with a 38.9 GB peak.

Layout
------

The flow inputs are those of the eleventh run, since the commits between change the sign-off
configuration, the bench and the documents only. Every stage came out as before: the tree stage
inserted the same 13,295 hold buffers, the router counted 19,732, 2,025, 1,001, 12, 4, 4 and 0
violations in its seven passes and left 710,716 um of wire, and ``5_route.odb`` and the final DEF
equal the eleventh run's byte for byte. ``make pictures`` in the clone wrote ``layout_routed.png``,
``ir_vdd.png``, ``ir_vss.png`` and ``ir_summary.txt`` equal to the committed files.

Sign-off
--------

``signoff run signoff/dethead.toml --record``: SIGNOFF PASS, 27 checks passed in 29 min 30 s. ``lock``
was not applicable in the clone, and ``signoff run --only lock`` passed 2 of 2 items in the working
checkout at ``5068138``. ``sdc`` passed 44 of 44 items with the port budget of ``c06ac6a``.

.. code-block:: text

   PASS  slack        84 of 84 items passed, 426 s
   PASS  sdc          44 of 44 items passed, 874 s
   PASS  bench        14 of 14 items passed, 298 s
   PASS  mutants      2 of 2 items passed, 1673 s
   PASS  rtl          6 of 6 items passed, 1721 s
   PASS  ir           2 of 2 items passed, 1770 s
   SIGNOFF PASS dethead: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   hold/shift/FF   0.00335 ns, scan_in[4] to u_box_decode.e1_hold[13]$_DFF_P_/SI
   hold/tap/FF     0.003566 ns, scan_in[4] to u_box_decode.e1_hold[13]$_DFF_P_/SI
   setup/func/SS   0.019548 ns, u_axis_in.address_q[2]$_DFF_P_/QN to u_line_buffer.scoreboard[23].u_gate.u_icg/ENA

The reset pins' own hold in the shift and tap modes, read with OpenSTA on this run's sign-off
extraction at FF, is the eleventh run's:

.. code-block:: text

   u_cfg_reset_north.u_flop/D (SDFHx1_ASAP7_75t_R)  282.18  292.68   10.51 (MET)
   u_core_reset_west.u_flop/D (SDFHx1_ASAP7_75t_R)  277.13  297.31   20.18 (MET)

The bench of ``fe77488`` gave two new figures, ``bench_burst_words_old`` = 2 and
``bench_burst_words_new`` = 4, which the run wrote into ``signoff.csv``. Every other figure of
``dethead`` equals the eleventh run's.

Own checks and hand-off
-----------------------

Every own check passed: 16 chains of 792 and 793 flops with 259 lockup latches, shift through all 16
in 817 cycles, BIST through the TAP in 2,704 core cycles with no errors on 13 macros, SLVT 7.0% of
85,760 placed logic cells, floorplan, four-state reset and clock trees. The trees at SS, nominal with
the derates out:

.. code-block:: text

   clock     corner sinks      count     min     max    mean    skew   offset
   core_clk  SS     register   12336   355.4   515.8   417.4   160.4
   core_clk  SS     sram          13   331.9   423.6   382.3    91.7    -35.1
   cfg_clk   SS     register     613   424.7   519.0   442.4    94.3
   tck       SS     register     390   144.2   269.4   221.8   125.1

``make handoff`` then built the views in 19 min and every read-back check passed. ``make
handoff-compare`` in the clone, run after the make, timed every port through the models and flat at
SS and FF in 2 min 24 s:

.. code-block:: text

   SS  stream input ready  1  145.1  144.9  -0.2 (s_axis_tready)  673.9  674.1  +0.2 (s_axis_tready)
   FF  stream input ready  1  474.5  474.3  -0.2 (s_axis_tready)  393.8  394.0  +0.2 (s_axis_tready)
   handoff_compare PASS 0 ports beyond 10 ps (SS 0, FF 0), 0 faults, derates out

Every port is within 0.2 ps, as in release 1.1, so the reset copies at the placer's positions (the
west one 21.5 um from the ``s_axis_tready`` register) do not move the models away from flat timing.
The three reset pins stand apart in the comparison, as before.

Release run
-----------

``signoff run signoff/dethead.toml --release -j 6 --out build/signoff/release`` ran in the clone at
``5068138``, whose ``signoff.csv`` holds the figures that the record run had just written, from 04:48
to 05:50, beside CI. It gave SIGNOFF PASS with 28 checks, its ``rtl`` proving all 13,357 registers and
175 outputs, and ``record`` comparing every main figure:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 3364 s
   PASS  drc          3 of 3 items passed, 3638 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS dethead: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Not checked
-----------

``handoff-compare`` ran at the
constraints' 5 fF of load only, not at 20 fF or at TT. No stage of the flow repairs the reset pins'
test-mode hold, so its margin rests on placement.

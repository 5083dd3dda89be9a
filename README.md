# dethead

dethead is the detection-head decoder of a camera NPU. It takes the 64-channel INT8 head-tower output of
the five pyramid levels of a 1280x720 frame, runs the shared 3x3 prediction convolution (16 class logits,
centerness and four box distances) on a 32-lane MAC array, scores and ranks the candidates of all levels
in a sorted list of 48 entries, and after the last level decodes the boxes and runs greedy cross-level
NMS. Detections leave on a 128-bit AXI4-Stream, followed by one trailer beat a frame. Configuration is
AXI4-Lite, and an IEEE 1149.1 TAP starts the March C- memory BIST and sets scan mode. The block is one
flat ASAP7 design with 13 SRAM macros, timed at 1.06 GHz at SS (0.63 V, 100 C). It is the only level, so
its own timing is the flat timing.

![routed layout of release 1.2, eleventh and twelfth runs](runs/layout_routed.png)

![final database of the ninth run without wires](runs/layout_final.png)

The second picture is the ninth run's final database drawn by `make picture-final`: the 13 SRAMs in
grey, the northeast keep-out in red and the logic-cell density in 2.7 um tiles from white (empty) to
dark blue (full). Wires, the supply mesh, fill, decap and well-tap cells are left out.

The documents are in `doc/`: the *dethead design specification*, the *dethead interface
specification* (ports, registers, TAP and BIST), the *dethead design review* (findings and their
fixes) and the *dethead integration notes* for the SoC's test and integration teams.

## Status

Release 1.2 is the current design: the RTL of release 1.1 with five mends (a start beat accepted as a
BIST request arrives, beats behind a marker error, frame events at a core reset, a weight commit at a
configuration reset, BIST results after a core reset) and the reset pins timed for setup and hold in
the test modes. It is a new run of the whole flow, not an ECO on 1.1's database, so `make signoff`
builds and signs off this one block from `rtl/`.

Release 1.2 is signed off by the twelfth run (`runs/twelfth_run.rst`): `make signoff
SIGNOFF_FLAGS=--record` on a fresh clone of `4cd6460` with an empty `build/`, brought to `fe77488`
before its sign-off began, exited 0 in 3 h 10 min. `signoff run signoff/dethead.toml` gave SIGNOFF PASS
with 27 checks passed, every own check passed, and `make handoff` built and read back every view. Its
layout equals the eleventh run's (`runs/eleventh_run.rst`) byte for byte, since the commits between
change no flow input. That first run's sign-off had failed on `sdc` alone, because the configuration
named no port budget for the reset pins in the test modes (`c06ac6a` gives it). The figures of release
1.2 in the table come from the twelfth run: setup +19.5 ps at SS, hold +3.4 ps at FF, and the reset
pins' own hold in the shift and tap modes +10.5 ps at FF (OpenSTA on sign-off's extraction). The release run
on the same database (`signoff run signoff/dethead.toml --release`) gave SIGNOFF PASS with 28 checks
passed, `record` 27 of 27 against the figures just written.

CI passed on a clean clone of `38be35e` with an empty HOME in 12 min 24 s (`runs/ci_clean_clone.rst`).
That commit folds three copies of the aborted frame's trailer in the bench into one function and task
after the twelfth run's sign-off. It changes no check, and the bench gives the same figures. The
commits after it up to `1b2f249` change records and the integration notes only, the notes to give
release 1.2's figures. CI passed on a clean clone of `47e97bb`, the first of these notes commits, in
12 min 31 s. The bench commit after `1b2f249` makes the resets run read STATUS after each step of the
weight commit sweep, so a WEIGHT_BUSY flag left set by a reset fails the run. It changes no RTL and no
flow input, so the layout and sign-off figures above stand. With it, `signoff run --only
lock,design,bench,coverage,mutants` passed all five checks in the working checkout, with 30 of 30 and
20 of 20 mutants caught, and the bench gave the same figures (`runs/bench_weight_busy.rst`). CI passed
on a clean clone of `e5b23f1`, after the check was rewritten on the bench's own read task, in 19 min
52 s, its bench and mutants taking 414 s and 919 s against 254 s and 571 s at `47e97bb`.

Releases 1.0 and 1.1 were signed off, and their columns in the table below are theirs. `make signoff` at
`300f83c` rebuilds both: release 1.0 from the sources of that commit, and release 1.1 as the first ECO
on 1.0's database, with the RTL change `eco/eco1.patch` applied to a copy and the layout script
`eco/eco1.tcl` (its targets in `eco/eco1.mk`, which the Makefile no longer includes). These files stay
in the tree outside the build and CI.

Release 1.0 is the ninth run, the closing run of the closure: `make signoff SIGNOFF_FLAGS=--record`
on a fresh clone of `2d98794` with an empty `build/`, restarted at `8448443` after a stop at global
route and brought to `0db2799` before its sign-off began (`runs/ninth_run.rst`). Its sign-off gave
SIGNOFF PASS with 27 checks passed, every own check passed, and `make handoff` built and read back
every view. The release run beside it (`signoff run signoff/dethead.toml --release`, same block)
gave SIGNOFF PASS with 28 checks passed, its `rtl` a full proof and `record` 25 of 25 against the
figures just written.

Release 1.1 is the first ECO on release 1.0 (`runs/eco1.rst`). It takes the reset state of the
handshake gates from copies of a third reset stage beside them (design specification, section
Handshake gates): 20 cells added beside the cells they serve, none of 1.0's cells moved, and every
signal net routed again from 1.0's kept guides. `make signoff SIGNOFF_FLAGS=--record` from `a786428`
gave SIGNOFF PASS for `signoff/dethead_eco1.toml` with 29 checks passed, and the release run on the
same database after it SIGNOFF PASS with 30. The tenth run rebuilt both releases on a fresh clone
with an empty `build/`, in three parts (`runs/eco1.rst`, section Rebuild time): both layouts came out
as before, byte for byte but for the GDS dates, both sign-offs gave SIGNOFF PASS and every own check
passed.

The figures of release 1.0 come from the ninth run's sign-off at `0db2799` and its own checks, those
of release 1.1 from the run above and its own checks, run again with the chain report of `8acfaf2`,
and those of release 1.2 from the twelfth run's sign-off, own checks and hand-off, unless a row says
otherwise.

| target | limit | release 1.0 | release 1.1 | release 1.2 |
|---|---|---|---|---|
| throughput | 378 cycles a location | 378 | 378 | 378 |
| NMS pass | D^2/2 = 1,152 at D = 48 | 1,149 | 1,149 | 1,149 |
| rank latency | D/16 + 2 = 5 | 4 | 4 | 4 |
| bench time | 40 s aimed at | 36.7 s for the nine runs, beside the release run | 31.2 s, beside 1.0's sign-off | 25.8 s for the nine runs, in the sign-off's bench check |
| coverage | 90% of lines and branches | 100% and 100%, one exclusion with its reason | 100% and 100%, the same exclusion | 100% of 1,567 lines and 845 branches, the same exclusion |
| mutants | 26 of 30 and 14 of 20 caught | all caught | all caught | 30 of 30 and 20 of 20 caught |
| synthesized cells | at most 1.5 x 50,000 logic cells | 68,310 cells, 63,542 of them logic | 68,167 cells, 63,391 of them logic | 67,973 cells |
| equivalence, crossings, structure, gate-level bench | pass | all pass | all pass | all pass |
| netlist against the RTL (`rtl`) | pass | pass, 13,086 of 13,086 registers proved, no point left to random cycles | pass, 13,092 of 13,092 registers proved, no point left to random cycles | pass, 13,357 of 13,357 registers proved |
| frozen against 1.0's final database | ports, pins, pin order, outline and placement kept | not applicable | pass: 20 cells added, none moved, removed or resized; 27,419 nets with other wires | not applicable, a new run |
| setup, every mode | 0 | +9.3 ps at SS (func and mbist), +216.2 ps (shift and tap) | +8.0 ps at SS (func and mbist), +215.0 ps (shift and tap) | +19.5 ps at SS (func and mbist), +156.9 ps (shift and tap) |
| hold, every mode | 0 | +8.7 ps at FF | +9.5 ps at FF | +3.4 ps at FF; reset pins in shift and tap +10.5 ps |
| slew | 320 ps (Liberty) | pass at SS, TT and FF | pass at SS, TT and FF | pass at SS, TT and FF |
| clock slew | 60 ps at TT | pass, worst pin 43.4 ps | pass, worst pin 43.5 ps | pass, worst pin 39.2 ps |
| routing | no violation | pass, 0 router violations, 708,528 um of wire | pass, 0 router violations, 708,602 um of wire | pass, 0 router violations, 710,716 um of wire |
| DRC | no class beyond a stock block's | pass in the 132 sampled windows of 660 | pass in the 132 sampled windows of 660 | pass |
| LVS | pass | pass, SRAMs as black boxes | pass, SRAMs as black boxes | pass, SRAMs as black boxes |
| IR drop | 2.4% | VDD 2.02% (14.2 mV), VSS 1.39% (9.7 mV); estimates | VDD 2.02% (14.2 mV), VSS 1.39% (9.7 mV); estimates | VDD 2.02% (14.2 mV), VSS 1.28% (9.0 mV); estimates |
| power | none | 97.9 mW at TT, 85.4 mW of it in the SRAMs (estimate) | 97.9 mW at TT, 85.4 mW of it in the SRAMs (estimate) | 97.9 mW at TT (estimate) |
| outline | die 61,900 to 61,920 um^2, core aspect 1.395 to 1.405 | 61,911 um^2, 1.40 | 61,911 um^2, 1.40 | 61,911 um^2, 1.40 |
| BIST through the TAP | 50,000 core cycles, no errors | 2,704 core cycles, no errors on 13 macros | 2,704 core cycles, no errors on 13 macros | 2,704 core cycles, no errors on 13 macros |
| scan chains | 16 chains within 2 flops, lockups at every change of branch | 16 chains of 775 to 776 flops, 255 lockups; shift through all 16 in 800 cycles | 16 chains of 775 to 776 flops, 255 lockups; shift through all 16 in 800 cycles; the six new flops off the chains with their reason (`runs/scan_chains_eco1.rst`) | 16 chains of 792 to 793 flops, 259 lockups; shift through all 16 in 817 cycles; the four reset copies on the chains |
| SLVT share | at most 35% | 8.5% of 83,963 placed logic cells | 8.5% of 83,983 placed logic cells | 7.0% of 85,760 placed logic cells |
| four-state reset | no control output unknown | pass | pass on the patched RTL | pass |
| clock trees | no limit | core_clk registers 392 ps mean and 130 ps skew at SS, SRAM pins 347 ps mean and 109 ps skew (45 ps before the registers) | core_clk registers 392 ps mean and 130 ps skew at SS, SRAM pins 347 ps mean and 109 ps skew (45 ps before the registers) | core_clk registers 417 ps mean and 160 ps skew at SS, SRAM pins 382 ps mean and 92 ps skew (35 ps before the registers) |
| hand-off views | read back by their consumers | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of four modes, chain description: every read-back check passes | the same, with an early model for min analysis beside each Liberty model: every read-back check passes | the same as 1.1's: every read-back check passes |
| hand-off models against flat timing | 10 ps at SS and FF, derates out, reset pins aside | 254 ports beyond (SS 150, FF 104) with the models as released | pass, every port within 0.2 ps; 254 beyond through models written as for 1.0, the handshake outputs' hold then 21.1 to 23.9 ps at SS against 95.0 to 149.7 | pass, every port within 0.2 ps (`make handoff-compare` after the run) |

The own checks are `make scan-report`, `make shift-sim`, `make bist-tap`, `make slvt-share`,
`make xcheck` and `make clock-tree` on each final netlist and database (`make own-checks`).

Timing figures on paths that touch the SRAMs are estimates, as the SRAM views are typical only.

## Tools

The project needs the tools of the ASAP7 chip-design machine as installed: OpenROAD-flow-scripts in
`$FLOW_HOME` with its asap7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog, SymbiYosys with Yices, Python 3 and the
`signoff` command, which is the project's sign-off. Only a `signoff run` that ends in SIGNOFF PASS signs
the block off.

## Building and testing

`build/` holds every generated file and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: bench and mutants through `signoff`, placement through global placement with its checks, the early sign-off run on the placed database, the four-state reset check, the reset bypass proof, and the planted faults that each of the project's own checks must fail on (tests/cases/*_fault) |
| `make bench` | `signoff run signoff/dethead.toml --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place` | the flow's stages, with a database saved after each under `build/flow/results/` |
| `make layout` | the flow to GDS. A stage is kept while the content of its inputs is unchanged (`scripts/flow_stamps.py`), and redone with all after it once they change |
| `make signoff` | `make layout` and `make eco`, then the whole `signoff run` of `signoff/dethead.toml` (with `SIGNOFF_FLAGS`, such as `--record` or `--release`), the own checks in `build/own` and, after a sign-off that exited 0, `make handoff` on the ECO stage's database; it ends with the verdict and fails if any part fails |
| `make own-checks` | the project's own checks on the final database: chain trace and report (`runs/scan_chains.rst`), shift through all 16 chains and BIST through the TAP in a gate-level Verilator model, SLVT share, floorplan and the four-state reset check. A miss needs a row without a colon in `signoff/pending` |
| `make clock-tree` | insertion delay and skew per clock and corner for register sinks and SRAM clock pins, one OpenSTA session a corner on sign-off's extraction; part of `make own-checks` |
| `make handoff` | the hand-off views under `build/handoff/` (GDS, LEF abstract, Liberty models at SS, TT and FF with an early model for min analysis beside each, their clock-to-output tables timed at the ports over their load points, netlists with and without physical cells, SPEF per corner, each mode's SDC, the ordered chain description), each read back in the tool that consumes it; none is committed. `HANDOFF_DATABASE` and `SIGNOFF_DIR` select another database |
| `make handoff-compare` | each port's setup and hold through the models (the delivered one read for max, the early one for min) against flat timing at SS and FF, with the derates out of both sessions (`HANDOFF_COMPARE_DERATES=in` keeps them in the flat one), every port beyond `HANDOFF_COMPARE_LIMIT` (10 ps) listed and one verdict line; `make handoff-compare-fault` shows it failing on broken reports |
| `make eco` | the ECO stage on the routed block in a flow variant of its own (`flow/scripts/eco.tcl`): sign-off's extraction of the routed block, threshold-flavour swaps against slew and hold misses, then the final report and GDS. It reports a register on a clock tree's branch net. With `ECO_REROUTE=1` it also moves such a register to the nearest sink net of its tree and buffers what swaps leave, and then routes the changed nets in a detailed route of the whole block with every other net held |
| `make drc-map` | detailed-route markers of one pass against cell and pin density, with `make drc-map-picture` for `runs/` |
| `make picture-final` | the final database without wires, mesh or fill, as `runs/layout_final.png` |
| `make pictures` | the routed layout and the drop maps of the last whole sign-off run, under `runs/` |
| `make failures` | the failing items of the last whole sign-off run by class, in `runs/signoff_failures.rst` |
| `make xcheck` | Icarus four-state run in which no control output may stay unknown after reset |
| `make formal-reset` | proof (SymbiYosys, k-induction) that scan mode takes each reset pin past its synchronizer to the domain and the reset copies, the reason for the first stage's test-mode false hold path; `make formal-reset-fault` shows it failing on a synchronizer whose copy output keeps the second stage |
| `make check-floorplan` | holds the placed database to the floorplan targets |

`.ci/run` installs what it needs and runs `make ci`.

## Open items

- The reset pins' hold in the shift and tap modes is timed only at sign-off: the flow times the function mode, so no stage repairs these paths. The eleventh and twelfth runs met it by +10.5 ps at FF, on the paths into the reset copies, by placement alone.
- The reset copies are placed by the placer in a whole run: 21.5 um from the `s_axis_tready` register
  in the twelfth run, against beside it in release 1.1's ECO. Release 1.2's models still read every
  port within 0.2 ps of flat timing at SS and FF with 5 fF of load. They were not compared at 20 fF or
  at TT.
- In scan mode a gate closes one edge after its domain enters reset, so a handshake on the first edge after a reset pin falls would complete while the logic resets. A capture pattern may toggle the reset pins, and no run exercises this edge.
- Releases 1.0 and 1.1 rebuild only at `300f83c`. Their own open items (release 1.1's whole-block re-route of 27,419 nets for a 33-net change, the router's 946 markers on 1.0's block read back, the six flops of 1.1 off the chains) stay as that commit's README gives them.
- The ECO stage can move a register that the tree builder hangs on a branch net only with
  `ECO_REROUTE=1`, whose route of the changed nets runs the detailed router over the whole block with
  every other net held: its first pass took 1 h 43 min on four threads with 42 GB on the seventh run's
  block, and it was stopped in the second. The tree stage makes that move before routing, and did so in
  the eighth run.
- The ECO stage's buffer path for hold and slew misses that swaps leave (`ECO_REROUTE=1`) has not run
  on this block. It shares the held-net route above.
- The 25 ps hold margin costs about 12,000 hold buffers at the tree stage, against 5,809 with 15 ps.
- The resets run compares all 381 used weight words once after each sweep, not after each step. The
  sweep commits its 16 words in order of their set bits, so a reset that clears bits of a later word's
  number is found, but a stray write by one step to another word that a later step commits is not
  (test plan, Not covered by a run). When TRST falls during an instruction scan in the all-resets
  step, that scan's Capture-IR value is not checked. No run reads STATUS before the first write
  after start-up, so WEIGHT_BUSY's value set by the reset alone is checked only after resets that lose
  a commit.
- The tests of release 1.2's mends are narrower than the cases that found the defects (test plan, Not
  covered by a run). The start beat against a BIST request uses a one-location frame with the weight
  macros masked, and each offset is tried at two `tck` phases within a core cycle, which differ only in
  a simulation with delays. The trailer at a core reset is swept over the 13 core edges up to the core's
  reset entry in both configuration phases, with the trailer's contents and bits 32 and 33 checked, on
  a 1 x 1 frame rather than a 2 x 2 one. The weight commit against a configuration reset tells the old
  word from the new one only as far as the weight frame shows a word with some lanes new, at three
  reset points placed from the measured response time. The design takes one beat behind a marker
  error, so the limit of two such beats is checked but never reached.
- The workload run sends two of its four frames. Columns 80 to 159 are no longer forced to rank first
  in it.
- The Liberty models of release 1.0, as released, are optimistic against flat timing: 254 ports beyond
  10 ps with the derates out of both sessions (`runs/handoff_views.rst`). Release 1.1's models, whose
  output tables are measured at the ports and which come with an early model for min analysis, read
  every port within 0.2 ps at SS and FF. At the constraints' 5 fF of load this partly repeats the
  flat timing that wrote the tables. With every output at 20 fF they read within 0.8 ps at SS and FF,
  and at TT with 5 fF within 0.1 ps, where release 1.0's read 140 ports beyond 10 ps
  (`runs/handoff_views.rst`, section TT and the second load). No top has read the models, and the
  tables hold for an ideal clock edge at the clock pin.
- The IR drop is judged with each SRAM at its Liberty power plus the figure of the locked limits
  (85.4 mW for 13 macros), while the specification takes the SRAMs at 46.5 mW in all
  (`runs/trial_grid.rst`). The drop meets the limit either way.
- Placed instance count above the planned 50,000 at every accepted list depth.
- The global-route stage legalizes with a reach of 60 um, since `repair_design` can place a buffer over
  the north row of SRAMs out of the default reach of 27 um, as in the ninth run's first attempt. A
  larger reach lets the legalizer move any cell that far, and the ninth run's largest move was 33.2 um.
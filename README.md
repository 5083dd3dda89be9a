# dethead

dethead is the detection-head decoder of a camera NPU. It takes the 64-channel INT8 head-tower output of
the five pyramid levels of a 1280x720 frame, runs the shared 3x3 prediction convolution (16 class logits,
centerness and four box distances) on a 32-lane MAC array, scores and ranks the candidates of all levels
in a sorted list of 48 entries, and after the last level decodes the boxes and runs greedy cross-level
NMS. Detections leave on a 128-bit AXI4-Stream, followed by one trailer beat a frame. Configuration is
AXI4-Lite, and an IEEE 1149.1 TAP starts the March C- memory BIST and sets scan mode. The block is one
flat ASAP7 design with 13 SRAM macros, timed at 1.06 GHz at SS (0.63 V, 100 C). It is the only level, so
its own timing is the flat timing.

![routed layout, ninth run](runs/layout_routed.png)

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
builds and signs off this one block from `rtl/`. Release 1.2 is not signed off yet: its first whole
run, the eleventh, began from `2d862ef` (`runs/eleventh_run.rst`), and none of its figures is recorded
below.

Releases 1.0 and 1.1 were signed off, and every figure in the table below is theirs. `make signoff` at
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
unless a row says otherwise.

| target | limit | release 1.0 | release 1.1 |
|---|---|---|---|
| throughput | 378 cycles a location | 378 | 378 |
| NMS pass | D^2/2 = 1,152 at D = 48 | 1,149 | 1,149 |
| rank latency | D/16 + 2 = 5 | 4 | 4 |
| bench time | 40 s aimed at | 36.7 s for the nine runs, beside the release run | 31.2 s, beside 1.0's sign-off |
| coverage | 90% of lines and branches | 100% and 100%, one exclusion with its reason | 100% and 100%, the same exclusion |
| mutants | 26 of 30 and 14 of 20 caught | all caught | all caught |
| synthesized cells | at most 1.5 x 50,000 logic cells | 68,310 cells, 63,542 of them logic | 68,167 cells, 63,391 of them logic |
| equivalence, crossings, structure, gate-level bench | pass | all pass | all pass |
| netlist against the RTL (`rtl`) | pass | pass, 13,086 of 13,086 registers proved, no point left to random cycles | pass, 13,092 of 13,092 registers proved, no point left to random cycles |
| frozen against 1.0's final database | ports, pins, pin order, outline and placement kept | not applicable | pass: 20 cells added, none moved, removed or resized; 27,419 nets with other wires |
| setup, every mode | 0 | +9.3 ps at SS (func and mbist), +216.2 ps (shift and tap) | +8.0 ps at SS (func and mbist), +215.0 ps (shift and tap) |
| hold, every mode | 0 | +8.7 ps at FF | +9.5 ps at FF |
| slew | 320 ps (Liberty) | pass at SS, TT and FF | pass at SS, TT and FF |
| clock slew | 60 ps at TT | pass, worst pin 43.4 ps | pass, worst pin 43.5 ps |
| routing | no violation | pass, 0 router violations, 708,528 um of wire | pass, 0 router violations, 708,602 um of wire |
| DRC | no class beyond a stock block's | pass in the 132 sampled windows of 660 | pass in the 132 sampled windows of 660 |
| LVS | pass | pass, SRAMs as black boxes | pass, SRAMs as black boxes |
| IR drop | 2.4% | VDD 2.02% (14.2 mV), VSS 1.39% (9.7 mV); estimates | VDD 2.02% (14.2 mV), VSS 1.39% (9.7 mV); estimates |
| power | none | 97.9 mW at TT, 85.4 mW of it in the SRAMs (estimate) | 97.9 mW at TT, 85.4 mW of it in the SRAMs (estimate) |
| outline | die 61,900 to 61,920 um^2, core aspect 1.395 to 1.405 | 61,911 um^2, 1.40 | 61,911 um^2, 1.40 |
| BIST through the TAP | 50,000 core cycles, no errors | 2,704 core cycles, no errors on 13 macros | 2,704 core cycles, no errors on 13 macros |
| scan chains | 16 chains within 2 flops, lockups at every change of branch | 16 chains of 775 to 776 flops, 255 lockups; shift through all 16 in 800 cycles | 16 chains of 775 to 776 flops, 255 lockups; shift through all 16 in 800 cycles; the six new flops off the chains with their reason (`runs/scan_chains_eco1.rst`) |
| SLVT share | at most 35% | 8.5% of 83,963 placed logic cells | 8.5% of 83,983 placed logic cells |
| four-state reset | no control output unknown | pass | pass on the patched RTL |
| clock trees | no limit | core_clk registers 392 ps mean and 130 ps skew at SS, SRAM pins 347 ps mean and 109 ps skew (45 ps before the registers) | core_clk registers 392 ps mean and 130 ps skew at SS, SRAM pins 347 ps mean and 109 ps skew (45 ps before the registers) |
| hand-off views | read back by their consumers | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of four modes, chain description: every read-back check passes | the same, with an early model for min analysis beside each Liberty model: every read-back check passes |
| hand-off models against flat timing | 10 ps at SS and FF, derates out, reset pins aside | 254 ports beyond (SS 150, FF 104) with the models as released | pass, every port within 0.2 ps; 254 beyond through models written as for 1.0, the handshake outputs' hold then 21.1 to 23.9 ps at SS against 95.0 to 149.7 |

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

- Rebuild time: `make signoff` on a fresh clone with an empty `build/` takes longer than a working
  session of eight hours, so the tenth run was made in three parts in one clone (`runs/eco1.rst`,
  section Rebuild time). Release 1.0's layout took 4 h 38 min 57 s, the ECO's layout and the patched
  copy's synthesis 3 h 10 min, release 1.0's sign-off 43 min (beside release 1.1's for its first 16
  minutes), and release 1.1's sign-off with its own checks and the hand-off 1 h 8 min 33 s, about
  9 h 41 min in all. The "near four hours" of the plan is not reached. The ECO's route needs up to
  39 to 40.6 GB, so it runs after 1.0's layout and before both sign-offs. The sign-offs ran side by
  side in the tenth run until release 1.1's was killed for lack of memory; `make signoff` now runs them
  one after the other, and that order has run only as the tenth run's parts, not as one `make signoff`.
- Release 1.1 routes every signal net again from 1.0's kept guides, because the incremental route of
  its 33 changed nets did not end in two trials. About 1,500 markers, mostly M1 and M2 metal spacing,
  stayed pass after pass, and their cause was not found. The router's own checker reads 946 markers of
  other kinds (end-of-line rules on M2 to M5, most within one net) in 1.0's unchanged block as it
  reads it back, and the same on the route stage's own database, whose last pass counted 0, while
  sign-off's routing check passes on that block. 27,419 nets came out with other wires, against the
  33 that the change touches. The goal on nets rerouted holds the stage to those 27,419. It was added
  after the run above and passed in the tenth run's whole sign-off of release 1.1, at 27,419, so a
  repeat of the stage at eight threads touches the same nets; the route still moves far more wire than
  the change needs. Setup at SS moved from +9.3 to +8.0 ps on
  the same MBIST path into weight macro bank 1.
- In the `make signoff` run above, release 1.1's chain report first failed on the six new flops, which
  had no reason to be off the chains; with the reason added to `scripts/scan_chains.tcl` its own checks
  were run again alone and passed, so the run's own verdict for 1.1 comes from that second run. In the
  tenth run they passed in one run. The
  stuck-at faults at these six flops are not observed by scan.
- The ECO stage can move a register that the tree builder hangs on a branch net only with
  `ECO_REROUTE=1`, whose route of the changed nets runs the detailed router over the whole block with
  every other net held: its first pass took 1 h 43 min on four threads with 42 GB on the seventh run's
  block, and it was stopped in the second. The tree stage makes that move before routing, and did so in
  the eighth run.
- The ECO stage's buffer path for hold and slew misses that swaps leave (`ECO_REROUTE=1`) has not run
  on this block. It shares the held-net route above.
- Detailed routing takes 3 h 10 min to 3.5 hours on eight threads and 35 to 38.5 GB. The larger M2 and M3
  adjustments cut the first pass's markers by 24% (31% on M2) and the whole route by 10 minutes
  (`runs/trial_route_layers.rst`). The router writes no marker file for its first pass, so the marker
  map (`make drc-map`) is of the second.
- The 25 ps hold margin costs about 12,000 hold buffers at the tree stage, against 5,809 with 15 ps.
- The resets run compares all 381 used weight words once after each sweep, not after each step. The
  sweep commits its 16 words in order of their set bits, so a reset that clears bits of a later word's
  number is found, but a stray write by one step to another word that a later step commits is not
  (test plan, Not covered by a run). When TRST falls during an instruction scan in the all-resets
  step, that scan's Capture-IR value is not checked.
- In release 1.1's scan mode a gate closes one edge after its domain enters reset, so a handshake on
  the first edge after a reset pin falls would complete while the logic resets. The tester holds the
  reset pins still in the test modes, and no run exercises it.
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
- The setup margin at SS is +9.3 ps in the ninth run (+38.4 ps in the eighth), on a path from the
  MBIST controller into a weight macro, whose clock pin arrives 79 ps before the registers' mean.
- CI passed in 20 min 6 s on a clean clone of `68480a1` with an empty HOME, with nothing else running
  (`runs/ci_clean_clone.rst`), with the patched copy's lock, design and bench. The clone had no locked
  limits beside it, so its lock checks read N/A. The commits after it change records only.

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

Release 1.0 is the ninth run, the closing run of the closure: `make signoff SIGNOFF_FLAGS=--record`
on a fresh clone of `2d98794` with an empty `build/`, restarted at `8448443` after a stop at global
route and brought to `0db2799` before its sign-off began (`runs/ninth_run.rst`). Its sign-off gave
SIGNOFF PASS with 27 checks passed, every own check passed, and `make handoff` built and read back
every view. The release run beside it (`signoff run signoff/dethead.toml --release`, same block)
gave SIGNOFF PASS with 28 checks passed, its `rtl` a full proof and `record` 25 of 25 against the
figures just written. No item is pending, so there is no `signoff/pending`.

The flow carries two RTL changes after freeze (`runs/rtl_freeze.rst`): the reset change and the
`box_decode` registers without their always-zero low bits, which make the `rtl` check a full proof.
It also carries the 25 ps hold margin, the fanout limit of 64, the extraction's RC on M5 to M7, the
larger M2 and M3 global-route adjustments, the SRAM clock feed chosen by arrival, the tree stage's move
of registers off branch nets and the 60 um legalization reach at global route.

The figures below come from the ninth run's sign-off at `0db2799` and its own checks, unless a row
says otherwise.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 378 cycles a location | 378 | ninth run, `0db2799` |
| NMS pass | D^2/2 = 1,152 at D = 48 | 1,149 | ninth run, `0db2799` |
| rank latency | D/16 + 2 = 5 | 4 | ninth run, `0db2799` |
| bench time | 40 s aimed at | 36.7 s for the nine runs, beside the release run | ninth run, `0db2799` |
| coverage | 90% of lines and branches | 100% and 100%, one exclusion with its reason | ninth run, `0db2799` |
| mutants | 26 of 30 and 14 of 20 caught | all caught | ninth run, `0db2799` |
| synthesized cells | at most 1.5 x 50,000 logic cells | 68,310 cells, 63,542 of them logic | ninth run, `0db2799` |
| equivalence, crossings, structure, gate-level bench | pass | all pass | ninth run, `0db2799` |
| netlist against the RTL (`rtl`) | pass | pass, 13,086 of 13,086 registers proved, no point left to random cycles | ninth run, `0db2799` |
| setup, every mode | 0 | +9.3 ps at SS (func and mbist), +216.2 ps (shift and tap) | ninth run, `0db2799` |
| hold, every mode | 0 | +8.7 ps at FF | ninth run, `0db2799` |
| slew | 320 ps (Liberty) | pass at SS, TT and FF | ninth run, `0db2799` |
| clock slew | 60 ps at TT | pass, worst pin 43.4 ps | ninth run, `0db2799` |
| routing | no violation | pass, 0 router violations, 708,528 um of wire | ninth run, `0db2799` |
| DRC | no class beyond a stock block's | pass in the 132 sampled windows of 660 | ninth run, `0db2799` |
| LVS | pass | pass, SRAMs as black boxes | ninth run, `0db2799` |
| IR drop | 2.4% | VDD 2.02% (14.2 mV), VSS 1.39% (9.7 mV); estimates | ninth run, `0db2799` (`runs/ir_summary.txt`, drop maps in `runs/`) |
| power | none | 97.9 mW at TT, 85.4 mW of it in the SRAMs (estimate) | ninth run, `0db2799` |
| outline | die 61,900 to 61,920 um^2, core aspect 1.395 to 1.405 | 61,911 um^2, 1.40 | ninth run, `0db2799` |
| BIST through the TAP | 50,000 core cycles, no errors | 2,704 core cycles, no errors on 13 macros | `make bist-tap` on the final netlist, ninth run, `0db2799` |
| scan chains | 16 chains within 2 flops, lockups at every change of branch | 16 chains of 775 to 776 flops, 255 lockups; shift through all 16 in 800 cycles | `make scan-report`, `make shift-sim`, ninth run, `0db2799` |
| SLVT share | at most 35% | 8.5% of 83,963 placed logic cells | `make slvt-share`, ninth run, `0db2799` |
| four-state reset | no control output unknown | pass | `make xcheck`, ninth run, `0db2799` |
| clock trees | no limit | core_clk registers 392 ps mean and 130 ps skew at SS, SRAM pins 347 ps mean and 109 ps skew (45 ps before the registers) | `make clock-tree`, ninth run, `0db2799` |
| hand-off views | read back by their consumers | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of four modes, chain description: every read-back check passes | `make handoff`, ninth run, `0db2799` |

Timing figures on paths that touch the SRAMs are estimates, as the SRAM views are typical only.

## Tools

The project needs the tools of the ASAP7 chip-design machine as installed: OpenROAD-flow-scripts in
`$FLOW_HOME` with its asap7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog, Python 3 and the
`signoff` command, which is the project's sign-off. Only a `signoff run` that ends in SIGNOFF PASS signs
the block off.

## Building and testing

`build/` holds every generated file and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: bench and mutants through `signoff`, placement through global placement with its checks, the early sign-off run on the placed database, the four-state reset check, and the planted faults that each of the project's own checks must fail on (tests/cases/*_fault) |
| `make bench` | `signoff run signoff/dethead.toml --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place` | the flow's stages, with a database saved after each under `build/flow/results/` |
| `make layout` | the flow to GDS. A stage is kept while the content of its inputs is unchanged (`scripts/flow_stamps.py`), and redone with all after it once they change |
| `make signoff` | `make layout` and `make eco`, then the whole `signoff run signoff/dethead.toml` (with `SIGNOFF_FLAGS`, such as `--record` or `--release`), `make own-checks` and `make handoff` on the final database; it ends with the verdict and fails if any of the three fails |
| `make own-checks` | the project's own checks on the final database: chain trace and report (`runs/scan_chains.rst`), shift through all 16 chains and BIST through the TAP in a gate-level Verilator model, SLVT share, floorplan and the four-state reset check. A miss needs a row without a colon in `signoff/pending` |
| `make clock-tree` | insertion delay and skew per clock and corner for register sinks and SRAM clock pins, one OpenSTA session a corner on sign-off's extraction; part of `make own-checks` |
| `make handoff` | the hand-off views under `build/handoff/` (GDS, LEF abstract, Liberty models at SS, TT and FF, netlists with and without physical cells, SPEF per corner, each mode's SDC, the ordered chain description), each read back in the tool that consumes it; none is committed |
| `make eco` | the ECO stage on the routed block in a flow variant of its own (`flow/scripts/eco.tcl`): sign-off's extraction of the routed block, threshold-flavour swaps against slew and hold misses, then the final report and GDS. It reports a register on a clock tree's branch net. With `ECO_REROUTE=1` it also moves such a register to the nearest sink net of its tree and buffers what swaps leave, and then routes the changed nets in a detailed route of the whole block with every other net held |
| `make drc-map` | detailed-route markers of one pass against cell and pin density, with `make drc-map-picture` for `runs/` |
| `make picture-final` | the final database without wires, mesh or fill, as `runs/layout_final.png` |
| `make pictures` | the routed layout and the drop maps of the last whole sign-off run, under `runs/` |
| `make failures` | the failing items of the last whole sign-off run by class, in `runs/signoff_failures.rst` |
| `make xcheck` | Icarus four-state run in which no control output may stay unknown after reset |
| `make check-floorplan` | holds the placed database to the floorplan targets |

`.ci/run` installs what it needs and runs `make ci`.

## Open items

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
- The resets run compares all 381 used weight words once after each sweep, not after each step, so
  that the nine bench runs took 36.7 s in the ninth run's sign-off beside the release run (42.1 s in
  the eighth). Each step of a commit sweep writes another word (205, then every 23rd word modulo 381),
  so a step that damaged a word which a later step of the same sweep commits would not be found. A
  level-0 start beat offered in the first core cycle after a shortest configuration reset is not
  checked. Such a beat can still be taken, since `s_axis_tready` follows ENABLE one core edge late, and
  starts a frame on the reset values (interface specification, Resets during traffic). When TRST falls
  during an instruction scan in the all-resets step, that scan's Capture-IR value is not checked.
- The frame run's last frame gives unclipped left and top edges from box centres at x 1088 and y 544,
  which catches mutant 8 of the draw (`center_x[10]` stuck at 0 in `left`). No run has an unclipped
  right or bottom edge from a centre at x 1024 or more or at y 512 or more, so a mutant of those bits
  in `right` or `bottom` would survive. None is in the draw.
- The workload run sends two of its four frames. Columns 80 to 159 are no longer forced to rank first
  in it.
- The Liberty models of the hand-off are optimistic against flat timing. On the ninth run's models
  setup at the ports reads up to 49 ps better, since `write_timing_model` leaves out the OCV derate,
  the hold of the handshake outputs up to 177 ps better (`m_axis_tvalid`) and the reset pins up to
  408 ps. `write_timing_model` writes one clock-to-output arc, from the late path, which at those
  outputs starts at the domain's reset synchronizer (read on the seventh run); the reset pins' bound
  counts no clock latency, which the model keeps in its arcs (`runs/handoff_views.rst`). The
  integration notes give the early arrivals and say to close timing on the flat netlist.
- The IR drop is judged with each SRAM at its Liberty power plus the figure of the locked limits
  (85.4 mW for 13 macros), while the specification takes the SRAMs at 46.5 mW in all
  (`runs/trial_grid.rst`). The drop meets the limit either way.
- Placed instance count above the planned 50,000 at every accepted list depth.
- The global-route stage legalizes with a reach of 60 um, since `repair_design` can place a buffer over
  the north row of SRAMs out of the default reach of 27 um, as in the ninth run's first attempt. A
  larger reach lets the legalizer move any cell that far, and the ninth run's largest move was 33.2 um.
- The setup margin at SS is +9.3 ps in the ninth run (+38.4 ps in the eighth), on a path from the
  MBIST controller into a weight macro, whose clock pin arrives 79 ps before the registers' mean.
- CI passed in 21 min 18 s on a clean clone of `0db2799` with an empty HOME (`runs/ci_clean_clone.rst`).
  The commits after it change records, documents and the case generator, whose output is unchanged
  byte for byte; CI was not run again on them.

# dethead

dethead is the detection-head decoder of a camera NPU. It takes the 64-channel INT8 head-tower output of
the five pyramid levels of a 1280x720 frame, runs the shared 3x3 prediction convolution (16 class logits,
centerness and four box distances) on a 32-lane MAC array, scores and ranks the candidates of all levels
in a sorted list of 48 entries, and after the last level decodes the boxes and runs greedy cross-level
NMS. Detections leave on a 128-bit AXI4-Stream, followed by one trailer beat a frame. Configuration is
AXI4-Lite, and an IEEE 1149.1 TAP starts the March C- memory BIST and sets scan mode. The block is one
flat ASAP7 design with 13 SRAM macros, timed at 1.06 GHz at SS (0.63 V, 100 C). It is the only level, so
its own timing is the flat timing.

![routed layout, eighth run](runs/layout_routed.png)

![final database of the eighth run without wires](runs/layout_final.png)

The second picture is the eighth run's final database drawn by `make picture-final`: the 13 SRAMs in
grey, the northeast keep-out in red and the logic-cell density in 2.7 um tiles from white (empty) to
dark blue (full). Wires, the supply mesh, fill, decap and well-tap cells are left out.

The documents are in `doc/`: the *dethead design specification*, the *dethead interface
specification* (ports, registers, TAP and BIST), the *dethead design review* (findings and their
fixes) and the *dethead integration notes* for the SoC's test and integration teams.

## Status

The design is not signed off, and release 1.0 is not made. The closing run of the closure is the
eighth run: `make signoff SIGNOFF_FLAGS=--record` on a fresh clone of `97283bc` with an empty
`build/`, brought to `d598eef` before its sign-off began, where only records and `signoff/pending`
had changed (`runs/eighth_run.rst`). It routed with no violation, and its sign-off gave SIGNOFF FAIL
with 26 checks passed and one failed, `rtl`. Setup, hold, slew, clock slew, IR, DRC, LVS, routing,
equivalence and the rest passed, so the clock pin that was open in the seventh run is gone, and its
row is out of `signoff/pending`. The release run beside it (`signoff run signoff/dethead.toml --release`, same block) gave SIGNOFF PASS with 28 checks passed, its `rtl` check among them. The two verdicts differ on the same block in `rtl` alone, as described below.

The `rtl` check of the record run proved every output, clock, reset and macro input, and failed on
registers of `u_box_decode`, while the release run's passed on the same block. Its verdict is not
repeatable on this design (Open items), so the block is not counted as signed off, and the miss stands
in `signoff/pending`. The flow carries the reset change after freeze (`runs/rtl_reset_change.rst`), the
25 ps hold margin, the fanout limit of 64, the extraction's RC on M5 to M7, the larger M2 and M3
global-route adjustments, the SRAM clock feed chosen by arrival and the tree stage's move of registers
off branch nets (`runs/seventh_run.rst`).

The figures below come from the eighth run's sign-off at `d598eef` and its own checks, unless a row
says otherwise.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 378 cycles a location | 378 | eighth run, `d598eef` |
| NMS pass | D^2/2 = 1,152 at D = 48 | 1,149 | eighth run, `d598eef` |
| rank latency | D/16 + 2 = 5 | 4 | eighth run, `d598eef` |
| bench time | 40 s aimed at | 42.1 s for the nine runs, beside the release run (31.6 s in the seventh run's second sign-off) | eighth run, `d598eef` |
| coverage | 90% of lines and branches | 100% and 100%, one exclusion with its reason | eighth run, `d598eef` |
| mutants | 26 of 30 and 14 of 20 caught | all caught | eighth run, `d598eef` |
| synthesized cells | at most 1.5 x 50,000 logic cells | 67,775 cells, 63,011 of them logic | eighth run, `d598eef` |
| equivalence, crossings, structure, gate-level bench | pass | all pass | eighth run, `d598eef` |
| netlist against the RTL (`rtl`) | pass | fail: 282 of 13,324 registers reported as differing or without a partner, all outputs, clocks, resets and macro inputs proved | eighth run, `d598eef` |
| setup, every mode | 0 | +38.4 ps at SS (func and mbist), +202.0 ps (shift and tap) | eighth run, `d598eef` |
| hold, every mode | 0 | +7.4 ps at FF | eighth run, `d598eef` |
| slew | 320 ps (Liberty) | pass at SS, TT and FF | eighth run, `d598eef` |
| clock slew | 60 ps at TT | pass, worst pin 32.8 ps | eighth run, `d598eef` |
| routing | no violation | pass, 0 router violations, 705,056 um of wire | eighth run, `d598eef` |
| DRC | no class beyond a stock block's | pass in the 132 sampled windows of 660 | eighth run, `d598eef` |
| LVS | pass | pass, SRAMs as black boxes | eighth run, `d598eef` |
| IR drop | 2.4% | VDD 2.02% (14.2 mV), VSS 1.30% (9.1 mV); estimates | eighth run, `d598eef` (`runs/ir_summary.txt`, drop maps in `runs/`) |
| power | none | 97.8 mW at TT, 85.4 mW of it in the SRAMs (estimate) | eighth run, `d598eef` |
| outline | die 61,900 to 61,920 um^2, core aspect 1.395 to 1.405 | 61,911 um^2, 1.40 | eighth run, `d598eef` |
| BIST through the TAP | 50,000 core cycles, no errors | 2,704 core cycles, no errors on 13 macros | `make bist-tap` on the final netlist, eighth run, `d598eef` |
| scan chains | 16 chains within 2 flops, lockups at every change of branch | 16 chains of 777 to 778 flops, 256 lockups; shift through all 16 in 802 cycles | `make scan-report`, `make shift-sim`, eighth run, `d598eef` |
| SLVT share | at most 35% | 5.8% of 83,521 placed logic cells | `make slvt-share`, eighth run, `d598eef` |
| four-state reset | no control output unknown | pass | `make xcheck`, eighth run, `d598eef` |
| clock trees | no limit | core_clk registers 394 ps mean and 128 ps skew at SS, SRAM pins 345 ps mean and 86 ps skew (49 ps before the registers) | `make clock-tree`, eighth run, `d598eef` |
| hand-off views | read back by their consumers | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of four modes, chain description: every read-back check passes | `make handoff`, eighth run, `d598eef` |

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

- The verdict of `rtl` is not repeatable on this design. It failed in the eighth run's record run and
  in the seventh run's release run, and passed in the eighth run's release run and the seventh run's
  ordinary run, on the same RTL and, within each run, the same block. The failing runs read the RTL
  with `read_slang` optimised by synthesis (`synth -run coarse:fine`, `opt -full`) and ran no random
  cycles. There 36 registers of `u_box_decode` (`e2_y_room`, `e4_y1`, `e4_y2`) are reported as
  differing, 246 have no partner and 14 points are undecided, and the counterexample file holds no
  case. The passing runs proved all but 13 points and left those to 64 random runs of 20,000 cycles:
  the low two bits of the box centres `e1_cx` and `e1_cy` and their copies down the pipeline, which
  the left shift by at least two holds at 0. Why a run takes the optimised `read_slang` reading is not
  known. A trial recode of `box_decode` without those always-zero register bits made the ordinary
  check a full proof on a floorplan database (`runs/eighth_run.rst`), and needs a run from synthesis.
  The other undecided points of the failing runs (the MBIST collars' `error_3`,
  `u_nms_unit.s2_width_raw`, `s2_height_raw`, `s6_hit`) are not touched by it.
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
- The resets run checks every used weight word, but a level-0 start beat offered in the first core
  cycle after a shortest configuration reset is not checked. Such a beat can still be taken, since
  `s_axis_tready` follows ENABLE one core edge late, and starts a frame on the reset values (interface
  specification, Resets during traffic). The all-word check lengthens the resets run from 1.8 s to
  about 10 s, and the nine runs took 31.6 s in the seventh run's second sign-off, 45 s on a host loaded
  by an ECO route and 42.1 s in the eighth run's sign-off beside a release run, against the 40 s aimed
  at.
- The workload run sends two of its four frames. Columns 80 to 159 are no longer forced to rank first
  in it.
- The Liberty models of the hand-off are optimistic against flat timing. On the seventh run's models
  setup at the ports reads up to 50 ps better, since `write_timing_model` leaves out the OCV derate,
  and the hold of the handshake outputs up to 295 ps better and the reset pins up to 383 ps. At those
  three outputs the late path starts at the domain's reset synchronizer and the early one at the port's
  register, and `write_timing_model` writes one arc, from the late path; the reset pins' bound counts
  no clock latency, which the model keeps in its arcs (`runs/handoff_views.rst`). The integration notes
  give the early arrivals and say to close timing on the flat netlist.
- The IR drop is judged with each SRAM at its Liberty power plus the figure of the locked limits
  (85.4 mW for 13 macros), while the specification takes the SRAMs at 46.5 mW in all
  (`runs/trial_grid.rst`). The drop meets the limit either way.
- Placed instance count above the planned 50,000 at every accepted list depth.
- CI passed in 15 min 14 s on a clean clone of `02dc516` with an empty HOME (`runs/ci_clean_clone.rst`).

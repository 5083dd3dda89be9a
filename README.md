# dethead

dethead is the detection-head decoder of a camera NPU. It takes the 64-channel INT8 head-tower output of
the five pyramid levels of a 1280x720 frame, runs the shared 3x3 prediction convolution (16 class logits,
centerness and four box distances) on a 32-lane MAC array, scores and ranks the candidates of all levels
in a sorted list of 48 entries, and after the last level decodes the boxes and runs greedy cross-level
NMS. Detections leave on a 128-bit AXI4-Stream, followed by one trailer beat a frame. Configuration is
AXI4-Lite, and an IEEE 1149.1 TAP starts the March C- memory BIST and sets scan mode. The block is one
flat ASAP7 design with 13 SRAM macros, timed at 1.06 GHz at SS (0.63 V, 100 C). It is the only level, so
its own timing is the flat timing.

![routed layout, seventh run](runs/layout_routed.png)

![final database of the seventh run without wires](runs/layout_final.png)

The second picture is the seventh run's final database drawn by `make picture-final`: the 13 SRAMs in
grey, the northeast keep-out in red and the logic-cell density in 2.7 um tiles from white (empty) to
dark blue (full). Wires, the supply mesh, fill, decap and well-tap cells are left out.

The documents are in `doc/`: the *dethead design specification*, the *dethead interface
specification* (ports, registers, TAP and BIST), the *dethead design review* (findings and their
fixes) and the *dethead integration notes* for the SoC's test and integration teams.

## Status

The design is not signed off, and release 1.0 is not made. The last whole sign-off runs are the
seventh run's second sign-off at `a55d643`: `signoff run signoff/dethead.toml` and, beside it,
`signoff run signoff/dethead.toml --release`, both on the ECO stage's block of `make signoff` in the
clone that built the seventh run, with every flow stage kept by its stamp (`runs/seventh_run.rst`).
The first gave SIGNOFF OPEN with 27 checks passed: every check passed except one clock pin over the
clock-slew limit (122.0 ps at TT against 60), which stands in `signoff/pending`. The tree builder
hung that register on a level-2 net 99 um from its driver. The tree stage now moves such a register
before routing (`3b0405c`), which needs a run from the tree stage that has not been made.

The release run gave SIGNOFF FAIL with 26 checks passed. It failed `clocks` on that open item, and
`rtl`: there 34 registers of `u_box_decode` had next states that differ from the RTL's and 241 had
no partner, while the first run on the same block matched them and left 13 points to random cycles.
The cause of that difference has not been looked into.

The seventh run is `make layout` on a fresh clone of `d6a5f5c` with an empty `build/`, restarted
from the tree stage at `b534b83`. It carries the reset change after freeze (`d6a5f5c`,
`runs/rtl_reset_change.rst`), the 25 ps hold margin, the fanout limit of 64, the extraction's RC on
M5 to M7, the larger M2 and M3 global-route adjustments (`runs/hold_spread.rst`,
`runs/slew_causes.rst`, `runs/trial_route_layers.rst`) and the SRAM clock feed chosen by arrival
(`runs/trial_sram_feed.rst`). It routed with no violation in 3 h 21 min (704,887 um of wire). Its
first sign-off, at `8110cd6`, also left one data-slew pin 0.4 ps over, which an ECO-stage lookup fault
had skipped (`f95a875`). The figures below come from the second sign-off at `a55d643` and its own
checks unless a row says otherwise. Later commits change the tree stage (`3b0405c`), so `make signoff`
on a fresh clone of the current commit rebuilds from the tree stage, and that run has not been made.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 378 cycles a location | 378 | second sign-off, `a55d643` |
| NMS pass | D^2/2 = 1,152 at D = 48 | 1,149 | second sign-off, `a55d643` |
| rank latency | D/16 + 2 = 5 | 4 | second sign-off, `a55d643` |
| bench time | 40 s aimed at | 31.6 s for the nine runs, beside a second sign-off run | second sign-off, `a55d643` |
| coverage | 90% of lines and branches | 100% and 100%, one exclusion with its reason | second sign-off, `a55d643` |
| mutants | 26 of 30 and 14 of 20 caught | all caught | second sign-off, `a55d643` |
| synthesized cells | at most 1.5 x 50,000 logic cells | 67,775 cells, 63,011 of them logic | second sign-off, `a55d643` |
| equivalence, crossings, structure, gate-level bench | pass | all pass | second sign-off, `a55d643` |
| setup, every mode | 0 | +41.4 ps at SS (func and mbist), +212.5 ps (shift and tap) | second sign-off, `a55d643` |
| hold, every mode | 0 | +6.9 ps at FF | second sign-off, `a55d643` |
| slew | 320 ps (Liberty) | pass at SS, TT and FF | second sign-off, `a55d643` |
| clock slew | 60 ps at TT | 1 of 13,088 pins at 122.0 ps, pending | second sign-off, `a55d643` |
| routing | no violation | pass, 0 router violations | second sign-off, `a55d643` |
| DRC | no class beyond a stock block's | pass in the 132 sampled windows of 660 | second sign-off, `a55d643` |
| LVS | pass | pass, SRAMs as black boxes | second sign-off, `a55d643` |
| IR drop | 2.4% | VDD 2.02% (14.16 mV), VSS 1.28% (8.99 mV); estimates (`runs/ir_summary.txt`) | second sign-off, `a55d643` (drop maps from the first sign-off, the same block) |
| power | none | 97.8 mW at TT, 85.4 mW of it in the SRAMs (estimate) | second sign-off, `a55d643` |
| outline | die 61,900 to 61,920 um^2, core aspect 1.395 to 1.405 | 61,911 um^2, 1.40 | second sign-off, `a55d643` |
| BIST through the TAP | 50,000 core cycles, no errors | 2,704 core cycles, no errors on 13 macros | `make bist-tap` on the final netlist, second sign-off, `a55d643` |
| scan chains | 16 chains within 2 flops, lockups at every change of branch | 16 chains of 777 to 778 flops, 256 lockups; shift through all 16 in 802 cycles | `make scan-report`, `make shift-sim`, second sign-off, `a55d643` |
| SLVT share | at most 35% | 5.8% of 83,537 placed logic cells | `make slvt-share`, second sign-off, `a55d643` |
| four-state reset | no control output unknown | pass | `make xcheck`, second sign-off, `a55d643` |
| clock trees | no limit | core_clk registers 388 ps mean and 129 ps skew at SS, SRAM pins 338 ps mean and 90 ps skew (50 ps before the registers) | `make clock-tree`, second sign-off, `a55d643` |
| hand-off views | read back by their consumers | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of four modes, chain description: every read-back check passes | `make handoff`, second sign-off, `a55d643` |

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

- One clock pin of the seventh run is over the clock-slew limit (122.0 ps at TT against 60), and stands
  in `signoff/pending`. The tree builder hung the register on a level-2 net 99 um from its driver. The
  tree stage now moves such a register to the nearest sink net of its tree before routing
  (`3b0405c`, `runs/seventh_run.rst`). On the seventh run's placement, in a run of the tree stage
  alone, it took this one to its bank's SRAM feed, 39 um away. A run from the tree stage through
  routing and sign-off with it has not been made. The ECO stage can make the same move on a routed block with
  `ECO_REROUTE=1`, but the route of the two nets runs the detailed router over the whole block with
  every other net held: its first pass took 1 h 43 min on four threads with 42 GB, and it was stopped
  in the second.
- The release run's `rtl` check failed on the same block whose ordinary run passed it: 34 registers of
  `u_box_decode` (`e2_y_room`, `e4_y1`, `e4_y2`) differ and 241 have no partner. Its folder shows
  that the release run reads the RTL four ways, by `read_slang` and `read_verilog`, each as written
  and once more optimised (`synth -run coarse:fine`, `opt -full`), and that it runs no random cycles.
  The ordinary run read it as written only, and left 13 points to 64 random runs of 20,000 cycles:
  the low two bits of the box centres `e1_cx` and `e1_cy` and their copies down the pipeline, which
  the left shift by at least two holds at 0. The release run's list of points was written after its
  optimised `read_slang` reading, and its counterexample file holds no case. Whether the differing
  registers come from start states of registers that lost their partner in the optimised readings
  was not proved, so the cause is still open.
- The ECO stage's buffer path for hold and slew misses that swaps leave (`ECO_REROUTE=1`) has not run
  on this block. It shares the held-net route above.
- Detailed routing takes about 3.5 hours on eight threads and 35 to 38 GB. The larger M2 and M3
  adjustments cut the first pass's markers by 24% (31% on M2) and the whole route by 10 minutes
  (`runs/trial_route_layers.rst`). The router writes no marker file for its first pass, so the marker
  map (`make drc-map`) is of the second.
- The 25 ps hold margin costs about 12,000 hold buffers at the tree stage, against 5,809 with 15 ps.
- The resets run checks every used weight word, but a level-0 start beat offered in the first core
  cycle after a shortest configuration reset is not checked. Such a beat can still be taken, since
  `s_axis_tready` follows ENABLE one core edge late, and starts a frame on the reset values (interface
  specification, Resets during traffic). The all-word check lengthens the resets run from 1.8 s to
  about 10 s, and the nine runs took 31.6 s in the second sign-off and 45 s on a host loaded by an
  ECO route, against the 40 s aimed at.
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
- CI passed in 16 min 57 s on a clean clone of `976d345` with an empty HOME (`runs/ci_clean_clone.rst`).

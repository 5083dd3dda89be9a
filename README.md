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

The design is not signed off. The last whole sign-off run is the sixth run, `make signoff` on a fresh
clone of `53af4f9` with an empty `build/`, whose verdict was SIGNOFF FAIL with 23 checks passed
(`runs/sixth_run.rst`). Its misses were setup on the five AXI4-Lite reset-gate outputs, one hold path
of 1.3 ps at FF and slew over the Liberty limit, and each stands in `signoff/pending`.

After it the RTL was changed once more, after freeze, for a fault in the reset scheme
(`d6a5f5c`, `runs/rtl_reset_change.rst`). Both resets are now synchronized on both edges, and every
handshake gate takes its own domain's synchronized reset, which removes the reset-to-output paths.
The flow took a 25 ps hold margin, a fanout limit of 64, the extraction's RC on M5 to M7 and larger
global-route adjustments on M2 and M3 from the sixth run's figures (`runs/hold_spread.rst`,
`runs/slew_causes.rst`, `runs/trial_route_layers.rst`), and each SRAM clock is now fed from the leaf
that matches its launching registers (`runs/trial_sram_feed.rst`).

The seventh run, `make layout` on a fresh clone of `d6a5f5c` with an empty `build/`, restarted from
the tree stage at `b534b83`, passed global routing with no overflow, +0.3 ps of setup and +25.0 ps of
hold in the flow's own estimate, and reached GDS with a clean detailed route (0 violations after
3 h 21 min, 704,887 um of wire; `runs/seventh_run.rst`). Its 16 chains hold 777 to 778 flops
with 256 lockups (`make scan-report`). It has no sign-off figures yet: the ECO stage and the whole sign-off
run on it are the next step. `make signoff` now runs the ECO stage on the routed block and signs off its
result (`runs/eco_trial.rst`). On the sixth run's block, threshold-flavour swaps alone, with no new
wire, cleared every slew miss at SS and TT and the hold miss, and left 83 pins at FF on two wide nets
that the flow's new fanout limit now splits.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 378 cycles a location | 378 | `make bench`, `c78b969` |
| NMS pass | D^2/2 = 1,152 at D = 48 | 1,149 | `make bench`, `c78b969` |
| rank latency | D/16 + 2 = 5 | 4 | `make bench`, `c78b969` |
| bench time | 40 s aimed at | 34.7 s for the nine runs | `make bench`, `c78b969` |
| coverage | 90% of lines and branches | pass, one exclusion with its reason | sixth run, `53af4f9`; not run since the reset change |
| mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 | `signoff --only lock,design,bench,mutants` on the tree of `b6b4158` |
| synthesized cells | at most 1.5 x 50,000 logic cells | 67,788 cells after synthesis | seventh run, `d6a5f5c` (synthesis report) |
| equivalence, crossings, structure, gate-level bench | pass | all pass | sixth run, `53af4f9`; crossings on the new reset scheme pass on the synthesized netlist in func, mbist and tap |
| setup, func and mbist | 0 | sixth run: -65.1 ps at SS on the reset-gate outputs, paths removed since; seventh run: +0.3 ps in the flow's estimate after global routing | `53af4f9`; `b534b83` |
| setup, shift and tap | 0 | +176.9 ps at SS | sixth run, `53af4f9` |
| hold, every mode | 0 | sixth run: -1.3 ps at FF on one endpoint; seventh run: +25.0 ps in the flow's estimate | `53af4f9`; `b534b83` |
| slew | 320 ps (Liberty) | sixth run: 41 pins over at SS, 16 at TT, 90 at FF | sixth run, `53af4f9` |
| clock slew | 60 ps at TT | pass | sixth run, `53af4f9` |
| routing | no violation | pass, 0 router violations | sixth run, `53af4f9` |
| DRC | no class beyond a stock block's | pass in the 132 sampled windows of 660 | sixth run, `53af4f9` |
| LVS | pass | pass, SRAMs as black boxes | sixth run, `53af4f9` |
| IR drop | 2.4% | VDD 2.02% (14.15 mV), VSS 1.28% (8.97 mV); estimates | sixth run, `53af4f9` (`runs/ir_summary.txt`) |
| power | none | 97.8 mW at TT, 85.4 mW of it in the SRAMs (estimate) | sixth run, `53af4f9` |
| outline | die 61,900 to 61,920 um^2, core aspect 1.395 to 1.405 | 61,911 um^2, 1.40 | `signoff --only lock,design,placement,goals` on the sixth run's database, `4670158` |
| BIST through the TAP | 50,000 core cycles, no errors | 2,704, no errors on 13 macros | `make bist-tap`, sixth run's final netlist |
| scan chains | 16 chains within 2 flops, lockups at every change of branch | seventh run: 777 to 778 flops, 256 lockups; sixth run: shift through all 16 in 801 cycles | `make scan-report` on the seventh run, `make shift-sim` on the sixth |
| SLVT share | at most 35% | 9.0% of 76,535 placed logic cells | `make slvt-share`, sixth run |
| four-state reset | no control output unknown | pass | `make xcheck`, `85acd5e` |
| clock trees | no limit | core_clk registers 390 ps mean and 103 ps skew at SS, SRAM pins 409 ps and 171 ps | `make clock-tree`, sixth run |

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
| `make signoff` | `make layout` and `make eco`, then the whole `signoff run signoff/dethead.toml` and `make own-checks` on the final database; it ends with the verdict and fails if either fails |
| `make own-checks` | the project's own checks on the final database: chain trace and report (`runs/scan_chains.rst`), shift through all 16 chains and BIST through the TAP in a gate-level Verilator model, SLVT share, floorplan and the four-state reset check. A miss needs a row without a colon in `signoff/pending` |
| `make clock-tree` | insertion delay and skew per clock and corner for register sinks and SRAM clock pins, one OpenSTA session a corner on sign-off's extraction; part of `make own-checks` |
| `make handoff` | the hand-off views under `build/handoff/` (GDS, LEF abstract, Liberty models at SS, TT and FF, netlists with and without physical cells, SPEF per corner, each mode's SDC, the ordered chain description), each read back in the tool that consumes it; none is committed |
| `make eco` | the ECO stage on the routed block in a flow variant of its own (`flow/scripts/eco.tcl`): sign-off's extraction of the routed block, threshold-flavour swaps against slew and hold misses, then the final report and GDS; with `ECO_REROUTE=1` also buffers and a route of the changed nets for what swaps leave |
| `make drc-map` | detailed-route markers of one pass against cell and pin density, with `make drc-map-picture` for `runs/` |
| `make picture-final` | the final database without wires, mesh or fill, as `runs/layout_final.png` |
| `make pictures` | the routed layout and the drop maps of the last whole sign-off run, under `runs/` |
| `make failures` | the failing items of the last whole sign-off run by class, in `runs/signoff_failures.rst` |
| `make xcheck` | Icarus four-state run in which no control output may stay unknown after reset |
| `make check-floorplan` | holds the placed database to the floorplan targets |

`.ci/run` installs what it needs and runs `make ci`.

## Open items

Each miss of the sixth run's sign-off report stands in `signoff/pending` with its figure.

- The five AXI4-Lite reset-gate paths (-65.1 ps at SS in the sixth run) are removed by the reset change
  of `d6a5f5c`. Their pending rows stay until a sign-off run shows the paths gone.
- Slew (41 pins at SS, 90 at FF) and one hold miss of 1.3 ps at FF in the sixth run. The flow now
  repairs their causes (`runs/slew_causes.rst`, `runs/hold_spread.rst`). The seventh run has not reached
  sign-off.
- The ECO stage's buffer path routes only the changed nets on a small example block of the flow, but
  it has not run on this block, and its route time follows the size of the block
  (`runs/eco_trial.rst`). Swaps alone have been tried on the sixth run's block, and routing and DRC were
  not run on that result.
- Detailed routing takes about 3.5 hours on eight threads and 35 to 38 GB. The larger M2 and M3
  adjustments cut the first pass's markers by 24% (31% on M2) and the whole route by 10 minutes
  (`runs/trial_route_layers.rst`). The router writes no marker file for its first pass, so the marker
  map (`make drc-map`) is of the second.
- The 25 ps hold margin costs about 12,000 hold buffers at the tree stage, against 5,809 with 15 ps.
- The resets run compares the weight words only through frames of the short case, which notice a
  zeroed word for 191 of 381 words. A case that checks every word needs a new generated case.
- The workload run sends two of its four frames. Columns 80 to 159 are no longer forced to rank first
  in it.
- The Liberty models of the hand-off are optimistic against flat timing by up to 53 ps, because
  `write_timing_model` leaves out the OCV derate (`runs/handoff_views.rst`). The integration notes say
  to close timing on the flat netlist.
- The IR drop is judged with each SRAM at its Liberty power plus the figure of the locked limits
  (85.4 mW for 13 macros), while the specification takes the SRAMs at 46.5 mW in all
  (`runs/trial_grid.rst`). The drop meets the limit either way.
- Placed instance count above the planned 50,000 at every accepted list depth.
- CI passed in 15 min 41 s on a clean clone of `307e8ed` with an empty HOME (`runs/ci_clean_clone.rst`).

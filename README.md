# dethead

dethead is the detection-head decoder of a camera NPU. It takes the 64-channel INT8 head-tower output of
the five pyramid levels of a 1280x720 frame, runs the shared 3x3 prediction convolution (16 class logits,
centerness and four box distances) on a 32-lane MAC array, scores and ranks the candidates of all levels
in a sorted list of 48 entries, and after the last level decodes the boxes and runs greedy cross-level
NMS. Detections leave on a 128-bit AXI4-Stream, followed by one trailer beat a frame. Configuration is
AXI4-Lite, and an IEEE 1149.1 TAP starts the March C- memory BIST and sets scan mode. The block is one
flat ASAP7 design with 13 SRAM macros, closed at 1.06 GHz at SS (0.63 V, 100 C). It is the only level, so
its own timing is the flat timing.

![placed layout](runs/layout_place.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the review
findings in `doc/design_review.rst` and the notes for chip integration in `doc/integration.rst`.

## Status

The design is not signed off. The RTL, the reference model, the self-checking testbench, the four mode
constraints and the flow through detailed placement are in place. Clock tree, scan stitching, routing,
GDS and the whole sign-off run are not done yet, so no `signoff run` without `--only` or `--early` has
been made and no SIGNOFF PASS exists. RTL freeze has not been declared.

Figures below come from commit `cb64563` (LIST_DEPTH 48) unless the row names another. Runs are described in
`runs/`.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 378 cycles a location | 378 | bench `workload` |
| NMS pass | D^2/2 = 1,152 at D = 48 | 1,149 | bench `nms_worst` |
| rank latency | D/16 + 2 = 5 | 4 | bench `rank` |
| BIST through the TAP | 50,000 core cycles, no errors | 11,310, clean | bench `tap` (RTL; not yet on the final netlist) |
| placed instances | about 50,000 | 73,960 (67,709 cells) | `runs/trial_placement_48.rst` |
| utilization (cells, taps, macros over the core) | 53% | 53.0% on the placed database | `runs/trial_placement_48.rst` |
| outline aspect | 1.4:1 | 291.8 x 208.4 um core, 1.400 | `runs/trial_placement_48.rst` |
| slow WNS after placement, core | within 47 ps of the period | +59.8 ps (setup slack) | `runs/trial_placement_48.rst` |
| SLVT share | at most 35% | 10.4% | `runs/trial_placement_48.rst` |
| reset-pin paths to AXI4-Lite outputs | 943 ps bound | -99 ps at 64 entries | `runs/trial_placement_64.rst` (conflict of two limits) |
| mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 caught, 1 proved equal, at the commit that adds the held-output NMS checks; the `pass_init` survivor of `cedde11` now fails the `rank` and `nms_worst` runs | `signoff --only lock,design,bench,coverage,mutants`, local run |
| coverage | 90% of lines and branches | 100% of 1,559 lines and 840 branches, one exclusion with its reason | same run |
| clock tree (stock settings, trial) | skew and hold closed | core skew 341 ps, WNS -324 ps, 15,010 hold buffers | `runs/trial_cts_stock.rst` |
| setup, hold, IR drop, DRC, LVS | all modes and corners | not run | |
| scan shift through 16 chains | lengths within 2 flops | not stitched yet | |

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
| `make xcheck` | Icarus four-state run in which no control output may stay unknown after reset |
| `make check-floorplan` | holds the placed database to the floorplan targets |

`.ci/run` installs what it needs and runs `make ci`.

## Open items

- Clock trees, scan stitching (16 chains, lockup latches), routing, fill and GDS.
- The whole sign-off run in all four modes at SS and FF, with its pending list.
- The AXI4-Lite reset-gate paths of review case R6 cannot meet the locked 943 ps bound once the locked
  output delay of half the configuration period is subtracted. It is a conflict between two limits.
- Placed instance count above the planned 50,000 at every accepted list depth.
- Shift simulation, BIST through the TAP on the final netlist, chain report and IR drop.
- The nine bench runs take 29 to 45 s together depending on the host's load, around the 40 s that the
  sign-off tool aims at; the workload run is most of it.
- CI takes about 26 minutes on a clean clone, above the 20 minutes aimed at.

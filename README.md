# dethead

dethead is the detection-head decoder of a camera NPU. It takes the 64-channel INT8 head-tower output of
the five pyramid levels of a 1280x720 frame, runs the shared 3x3 prediction convolution (16 class logits,
centerness and four box distances) on a 32-lane MAC array, scores and ranks the candidates of all levels
in a sorted list of 48 entries, and after the last level decodes the boxes and runs greedy cross-level
NMS. Detections leave on a 128-bit AXI4-Stream, followed by one trailer beat a frame. Configuration is
AXI4-Lite, and an IEEE 1149.1 TAP starts the March C- memory BIST and sets scan mode. The block is one
flat ASAP7 design with 13 SRAM macros, timed at 1.06 GHz at SS (0.63 V, 100 C). It is the only level, so
its own timing is the flat timing.

![routed layout, sixth run](runs/layout_routed.png)

The documents are in `doc/`: the *dethead design specification*, the *dethead interface
specification* (ports and registers), the *dethead design review* (findings and their fixes) and the
*dethead integration notes* for the SoC's test and integration teams.

## Status

The design is not signed off. The RTL is frozen at commit `2323de8` (`runs/rtl_freeze.rst`). The
figures below come from the sixth run, `make signoff` on a fresh clone of `53af4f9` with an empty
`build/`, which reached GDS, the whole sign-off run in all four modes and the own checks in 4 h 54 min
(`runs/sixth_run.rst`). Its verdict is SIGNOFF FAIL with 23 checks passed. Slack and slew miss, and
IR, clocks, routing and DRC fail only on the pending rows that the run cleared, which are now removed
(`runs/signoff_failures.rst`). Every remaining miss stands in `signoff/pending`.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 378 cycles a location | 378 | bench `workload`, sixth run |
| NMS pass | D^2/2 = 1,152 at D = 48 | 1,149 | bench `nms_worst`, sixth run |
| rank latency | D/16 + 2 = 5 | 4 | bench `rank`, sixth run |
| coverage | 90% of lines and branches | pass, one exclusion with its reason | sixth run (`coverage`) |
| mutants | 26 of 30 and 14 of 20 caught | pass | sixth run (`mutants`) |
| synthesized cells | at most 1.5 x 50,000 logic cells | 67,659 cells | sixth run (`size`) |
| equivalence, crossings, structure, gate-level bench | pass | all pass; 13 of 41,871 RTL compare points by random cycles | sixth run |
| setup, func and mbist | 0 | -65.1 ps at SS on the five AXI4-Lite reset-gate outputs, a conflict of two limits; +11.5 ps on register paths | sixth run (`slack`) |
| setup, shift and tap | 0 | +176.9 ps at SS | sixth run |
| hold, every mode | 0 | -1.3 ps at FF on one core_clk to cfg_clk endpoint | sixth run (`slack`) |
| slew | 320 ps (Liberty) | 41 pins over at SS (worst 343.5 ps), 16 at TT, 90 at FF | sixth run (`electrical`) |
| clock slew | 60 ps at TT | pass | sixth run (`clocks`) |
| routing | no violation | pass, 0 router violations | sixth run (`routing`) |
| DRC | no class beyond a stock block's | pass in the 132 sampled windows of 660 | sixth run (`drc`) |
| LVS | pass | pass, SRAMs as black boxes | sixth run (`lvs`) |
| IR drop | 2.4% | VDD 2.02% (14.15 mV) at `u_payload_store.u_p0`, VSS 1.28% (8.97 mV); estimates, SRAM power from Liberty plus the locked figures | sixth run (`ir`, `runs/ir_summary.txt`) |
| power | none | 97.8 mW at TT, 85.4 mW of it in the SRAMs (estimate) | sixth run (`power`) |
| BIST through the TAP | 50,000 core cycles, no errors | 2,704 from request to done, no errors on 13 macros | `make bist-tap`, sixth run's final netlist |
| scan chains | 16 chains within 2 flops, lockups at every change of branch | 776 to 777 flops, 256 lockups; shift clean through all 16 in 801 cycles | `make scan-report`, `make shift-sim`, sixth run |
| SLVT share | at most 35% | 9.0% of 76,535 placed logic cells | `make slvt-share`, sixth run |
| four-state reset | no control output unknown | pass | `make xcheck`, sixth run |
| outline | frozen | die 293.976 x 210.6 um (61,911 um^2), core 291.816 x 208.44 um (60,826 um^2), 54.6% utilization | fourth run |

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
| `make signoff` | `make layout`, then the whole `signoff run signoff/dethead.toml` and `make own-checks` on the final database; it ends with the verdict and fails if either fails |
| `make own-checks` | the project's own checks on the final database: chain trace and report (`runs/scan_chains.rst`), shift through all 16 chains and BIST through the TAP in a gate-level Verilator model, SLVT share, floorplan and the four-state reset check. A miss needs a row without a colon in `signoff/pending` |
| `make pictures` | the routed layout and the drop maps of the last whole sign-off run, under `runs/` |
| `make failures` | the failing items of the last whole sign-off run by class, in `runs/signoff_failures.rst` |
| `make xcheck` | Icarus four-state run in which no control output may stay unknown after reset |
| `make check-floorplan` | holds the placed database to the floorplan targets |

`.ci/run` installs what it needs and runs `make ci`.

## Open items

Each miss of the sixth run's sign-off report stands in `signoff/pending` with its figure.

- Slew over the Liberty limit on 41 pins at SS and 90 at FF after routing, and one hold miss of 1.3 ps
  at FF on a core_clk to cfg_clk path. Both are for a scripted ECO stage on the routed database, which
  is not written yet.
- The AXI4-Lite reset-gate paths of review case R6 cannot meet the 943 ps bound on reset pins once the
  output delay of half the configuration period is subtracted (-65.1 ps at SS). It is a conflict of two
  limits of the specification, listed under `slack` in `signoff/pending`.
- The IR drop is judged with each SRAM at its Liberty power plus the figure of the locked limits
  (85.4 mW for 13 macros), while the specification takes the SRAMs at 46.5 mW in all
  (`runs/trial_grid.rst`). The drop meets the limit either way.
- Detailed routing takes 3 h 31 min on eight threads and 37.6 GB, most of a `make signoff` run of
  4 h 54 min. Its first pass leaves about 25,700 violations, most on M2.
- Placed instance count above the planned 50,000 at every accepted list depth.
- The frozen outline joins the locked limits as a goal on `die_area_um2`.
- The nine bench runs take 29 to 54 s together depending on the host's load, around the 40 s that the
  sign-off tool aims at; the workload run is most of it.
- CI, coverage included, passed in 16 minutes on a clean clone of `53af4f9` with an empty HOME; earlier
  clean clones took 17 to 26 minutes, around the 20 minutes aimed at.

# dethead

dethead is the detection-head decoder of a camera NPU. It takes the 64-channel INT8 head-tower output of
the five pyramid levels of a 1280x720 frame, runs the shared 3x3 prediction convolution (16 class logits,
centerness and four box distances) on a 32-lane MAC array, scores and ranks the candidates of all levels
in a sorted list of 48 entries, and after the last level decodes the boxes and runs greedy cross-level
NMS. Detections leave on a 128-bit AXI4-Stream, followed by one trailer beat a frame. Configuration is
AXI4-Lite, and an IEEE 1149.1 TAP starts the March C- memory BIST and sets scan mode. The block is one
flat ASAP7 design with 13 SRAM macros, closed at 1.06 GHz at SS (0.63 V, 100 C). It is the only level, so
its own timing is the flat timing.

![placed layout, third run after global routing](runs/layout_place.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the review
findings in `doc/design_review.rst` and the notes for chip integration in `doc/integration.rst`.

## Status

The design is not signed off. The RTL is frozen at commit `2323de8` (`runs/rtl_freeze.rst`). The first
full pass, `make signoff` on a fresh clone of the frozen RTL with an empty `build/`, reached the third
pass of detailed routing (2,227 violations left) when the session ended, so no GDS and no whole sign-off
report exist yet (`runs/first_pass.rst`). The logic checks ran on the netlist of its global-route
database. Each row below names the commit or run that gave its figure, and the runs are described in
`runs/`.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 378 cycles a location | 378 | bench `workload`, `2323de8` |
| NMS pass | D^2/2 = 1,152 at D = 48 | 1,149 | bench `nms_worst`, `2323de8` |
| rank latency | D/16 + 2 = 5 | 4 | bench `rank`, `2323de8` |
| coverage | 90% of lines and branches | 100% of 1,559 lines and 840 branches, one exclusion with its reason | `signoff --only lock,design,bench,coverage,mutants,size`, `2323de8` |
| mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 caught, 1 proved equal | same run |
| synthesized cells | at most 1.5 x 50,000 logic cells | 68,404 cells | same run (`size`) |
| BIST through the TAP | 50,000 core cycles, no errors | 11,310, clean (RTL bench); 2,704 from request to done, no errors on 13 macros, on the third run's global-route netlist | bench `tap`; `make bist-tap` |
| scan chains | 16 chains within 2 flops, lockups at every change of branch | 776 to 777 flops, 256 lockups (`runs/scan_chains.rst`, third run's global-route database); shift clean through all 16 on the same netlist | `make scan-report`, `make shift-sim` |
| SLVT share | at most 35% | 9.0% of 77,088 placed logic cells | `make slvt-share` on the third run's global-route database |
| clock trees | core and configuration balanced | core 422.3 ps mean arrival, configuration 430.8 ps after 8 delay buffers | second and third runs, tree stage |
| global routing | no overflow | 0 after 6 extra iterations | second run, `694fd9e` |
| reset-pin paths to the gated handshake outputs | 943 ps bound | AXI4-Lite outputs -514 ps, `s_axis_tready` -163 ps, `m_axis_tvalid` -70 ps; 427 ps of each is clock latency that the SDC's reset-pin input delay adds, and about -90 ps on the AXI4-Lite outputs is the conflict of two limits | OpenSTA on the third run's global-route database (`runs/first_pass.rst`) |
| structure, crossings, equivalence with synthesis and with the RTL, gate-level bench | pass | all pass; 13 of 41,872 RTL compare points by random cycles | `signoff --only structure,crossings,equiv,rtl,gatesim` on the third run's netlist (`runs/first_pass.rst`) |
| detailed routing | no violation | 25,604, 3,396 and then 2,227 violations after passes 0 to 2, stopped in pass 3 | third run |
| setup, hold, IR drop, DRC, LVS | all modes and corners | not run, no final database | `runs/first_pass.rst` |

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
| `make xcheck` | Icarus four-state run in which no control output may stay unknown after reset |
| `make check-floorplan` | holds the placed database to the floorplan targets |

`.ci/run` installs what it needs and runs `make ci`.

## Open items

- Detailed routing of the frozen RTL to no violation (about 2.5 hours on eight threads so far), fill, GDS,
  then the whole sign-off run, its failures by class in `runs/`, its pending list, the own checks on the
  final database, the chain report, and the routed and drop-map pictures.
- The reset-pin input delays of the SDC count from the mean clock arrival, which adds the tree's 427 ps
  to paths timed with `-ignore_clock_latency`. They must be mended before the next layout run.
- The AXI4-Lite reset-gate paths of review case R6 cannot meet the locked 943 ps bound once the locked
  output delay of half the configuration period is subtracted (about -90 ps). It is a conflict between
  two limits and becomes a pending row at the first whole sign-off run.
- Placed instance count above the planned 50,000 at every accepted list depth.
- The frozen outline joins the locked limits as a goal on `die_area_um2` once the whole run has measured
  it.
- The nine bench runs take 29 to 52 s together depending on the host's load, around the 40 s that the
  sign-off tool aims at; the workload run is most of it.
- CI, coverage included, passed in 17 minutes on a clean clone of `f576b0e` with an empty HOME; earlier
  clean clones took 20 to 26 minutes, around the 20 minutes aimed at.

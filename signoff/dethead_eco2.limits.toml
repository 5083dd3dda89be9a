# detection-head decoder, second ECO, on release 1.1: the specification's targets, as for the block
kind = "block"
kit = "asap7"
cells = 100000                       # ceiling: twice the planned 50,000 placed instances

[limits]
ir_drop_pct = 2.4                    # 3% at 1.25x the stride-8 workload; static drop is linear in current

[routing]
top_layer = "M7"                     # signals on M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry power

[power]
macro_mw.fakeram7_256x256 = 6.0      # line buffer, accessed every cycle
macro_mw.fakeram7_64x256 = 3.0       # weights
macro_mw.fakeram7_128x64 = 1.5       # box payload and kept boxes

[timing]
max_delay_ns = 0.943                 # crossings and asynchronous inputs: one core clock period

[[timing.clock]]
name = "tck"                         # IEEE 1149.1 test clock, 50 MHz, asynchronous
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.943                    # 1.06 GHz at SS
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "mbist"]
period_ns = 1.886                    # core clock divided by two
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift", "tap"]
period_ns = 10.0                     # scan shift and test clock, 100 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "s_axis_*"                    # west edge, distant NPU buffer
modes = ["func", "mbist"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axis_*"                    # east edge, adjacent DMA
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axil_*"                    # north edge, half the configuration clock period
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "irq"
modes = ["func", "mbist"]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"                      # south edge, half the shift period
modes = ["shift", "tap"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["tdi", "tms", "tdo", "tdo_en"]   # TAP pins, half the shift period
modes = ["func", "shift", "mbist", "tap"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_cycles_per_location"   # sustained stride-8 convolution
max = 378

[[goal]]
figure = "nms_over_budget"             # worst-case NMS pass against depth squared over two
value = "bench_nms_cycles - bench_list_depth * bench_list_depth / 2"
max = 0

[[goal]]
figure = "rank_over_budget"            # rank settled within six cycles of scoring for 64 entries
value = "bench_rank_cycles - (bench_list_depth / 16 + 2)"
max = 0

[[goal]]
figure = "die_area_um2"                # outline frozen at RTL freeze: 293.976 x 210.6 um
min = 61900
max = 61920

[[goal]]
figure = "core_aspect"                 # rectangular outline at 1.4:1
value = "core_width_um / core_height_um"
min = 1.395
max = 1.405

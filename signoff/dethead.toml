include = "signoff/dethead.limits.toml"
design = "design.json"
patience = 4
# cfg_clk is core_clk divided by two in the SoC, rising edges aligned
related_clocks = [["cfg_clk", "core_clk"]]

[files]
synth = "build/flow/results/asap7/dethead/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dethead/base/6_final.odb"
gds = "build/flow/results/asap7/dethead/base/6_final.gds"

[power]
# feed points written by scripts/gen_bumps.py
sources.VDD = [["M9", 26.6, 19.0], ["M9", 26.6, 22.0], ["M9", 26.6, 25.0], ["M9", 26.6, 28.0], ["M9", 26.6, 31.0], ["M9", 26.6, 119.0], ["M9", 26.6, 122.0], ["M9", 26.6, 125.0], ["M9", 26.6, 128.0], ["M9", 26.6, 131.0], ["M9", 76.6, 69.0], ["M9", 76.6, 72.0], ["M9", 76.6, 75.0], ["M9", 76.6, 78.0], ["M9", 76.6, 81.0], ["M9", 76.6, 169.0], ["M9", 76.6, 172.0], ["M9", 76.6, 175.0], ["M9", 76.6, 178.0], ["M9", 76.6, 181.0], ["M9", 126.6, 19.0], ["M9", 126.6, 22.0], ["M9", 126.6, 25.0], ["M9", 126.6, 28.0], ["M9", 126.6, 31.0], ["M9", 126.6, 119.0], ["M9", 126.6, 122.0], ["M9", 126.6, 125.0], ["M9", 126.6, 128.0], ["M9", 126.6, 131.0], ["M9", 176.6, 69.0], ["M9", 176.6, 72.0], ["M9", 176.6, 75.0], ["M9", 176.6, 78.0], ["M9", 176.6, 81.0], ["M9", 176.6, 169.0], ["M9", 176.6, 172.0], ["M9", 176.6, 175.0], ["M9", 176.6, 178.0], ["M9", 176.6, 181.0], ["M9", 226.6, 19.0], ["M9", 226.6, 22.0], ["M9", 226.6, 25.0], ["M9", 226.6, 28.0], ["M9", 226.6, 31.0], ["M9", 226.6, 119.0], ["M9", 226.6, 122.0], ["M9", 226.6, 125.0], ["M9", 226.6, 128.0], ["M9", 226.6, 131.0], ["M9", 276.6, 69.0], ["M9", 276.6, 72.0], ["M9", 276.6, 75.0], ["M9", 276.6, 78.0], ["M9", 276.6, 81.0], ["M9", 276.6, 169.0], ["M9", 276.6, 172.0], ["M9", 276.6, 175.0], ["M9", 276.6, 178.0], ["M9", 276.6, 181.0]]
sources.VSS = [["M9", 23.4, 69.0], ["M9", 23.4, 72.0], ["M9", 23.4, 75.0], ["M9", 23.4, 78.0], ["M9", 23.4, 81.0], ["M9", 23.4, 169.0], ["M9", 23.4, 172.0], ["M9", 23.4, 175.0], ["M9", 23.4, 178.0], ["M9", 23.4, 181.0], ["M9", 73.4, 19.0], ["M9", 73.4, 22.0], ["M9", 73.4, 25.0], ["M9", 73.4, 28.0], ["M9", 73.4, 31.0], ["M9", 73.4, 119.0], ["M9", 73.4, 122.0], ["M9", 73.4, 125.0], ["M9", 73.4, 128.0], ["M9", 73.4, 131.0], ["M9", 123.4, 69.0], ["M9", 123.4, 72.0], ["M9", 123.4, 75.0], ["M9", 123.4, 78.0], ["M9", 123.4, 81.0], ["M9", 123.4, 169.0], ["M9", 123.4, 172.0], ["M9", 123.4, 175.0], ["M9", 123.4, 178.0], ["M9", 123.4, 181.0], ["M9", 173.4, 19.0], ["M9", 173.4, 22.0], ["M9", 173.4, 25.0], ["M9", 173.4, 28.0], ["M9", 173.4, 31.0], ["M9", 173.4, 119.0], ["M9", 173.4, 122.0], ["M9", 173.4, 125.0], ["M9", 173.4, 128.0], ["M9", 173.4, 131.0], ["M9", 223.4, 69.0], ["M9", 223.4, 72.0], ["M9", 223.4, 75.0], ["M9", 223.4, 78.0], ["M9", 223.4, 81.0], ["M9", 223.4, 169.0], ["M9", 223.4, 172.0], ["M9", 223.4, 175.0], ["M9", 223.4, 178.0], ["M9", 223.4, 181.0], ["M9", 273.4, 19.0], ["M9", 273.4, 22.0], ["M9", 273.4, 25.0], ["M9", 273.4, 28.0], ["M9", 273.4, 31.0], ["M9", 273.4, 119.0], ["M9", 273.4, 122.0], ["M9", 273.4, 125.0], ["M9", 273.4, 128.0], ["M9", 273.4, 131.0]]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/dethead_tb_pkg.sv", "models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]

# outside the test modes the chains still reach the scan ports through the SI pins, and the ports keep
# the shift budget of half the period
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, transparent low on the launching branch's clock, one wherever a chain changes leaf clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.request", "u_mbist_ctrl.ack"]
reason = "BIST request from the TAP and acknowledge from the controller, each through sync_2ff"

[[crossing]]
scheme = "other"
from = ["s_axil_*", "s_axis_*", "m_axis_tready", "core_rst_n", "cfg_rst_n", "trst_n"]
modes = ["tap"]
reason = "the tester holds the functional inputs and the resets steady in the test modes, and scan mode hands the reset pins straight to their domains"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP takes trst_n as its asynchronous reset, and with TMS high Test-Logic-Reset is its own next state, so an asynchronous release is safe"

[[crossing]]
scheme = "qualified"
from = ["u_jtag_tap.seed", "u_jtag_tap.mask"]
reason = "BIST seed and mask are held in the TAP while the synchronized request starts the controller"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.report", "u_mbist_ctrl.aborted", "*.u_collar.error_count", "*.u_collar.fail", "*.u_collar.fail_address"]
reason = "BIST results are held once the controller acknowledges, and the TAP reads them after the synchronized acknowledge"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[43]", "m_axis_tdata[44]", "m_axis_tdata[45]", "m_axis_tdata[46]", "m_axis_tdata[47]", "m_axis_tdata[58]", "m_axis_tdata[59]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]", "m_axis_tdata[87]", "m_axis_tdata[88]", "m_axis_tdata[89]", "m_axis_tdata[90]", "m_axis_tdata[91]", "m_axis_tdata[92]", "m_axis_tdata[93]", "m_axis_tdata[94]", "m_axis_tdata[95]", "m_axis_tdata[111]", "m_axis_tdata[112]", "m_axis_tdata[113]", "m_axis_tdata[114]", "m_axis_tdata[115]", "m_axis_tdata[116]", "m_axis_tdata[117]", "m_axis_tdata[118]", "m_axis_tdata[119]", "m_axis_tdata[120]", "m_axis_tdata[121]", "m_axis_tdata[122]", "m_axis_tdata[123]", "m_axis_tdata[124]", "m_axis_tdata[125]", "m_axis_tdata[126]"]
reason = "zero bits of the detection and trailer beats, and the top bits of x2 and y2, which the clamp to 1,280 by 720 keeps at zero"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the block answers OKAY or SLVERR only"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset is not decoded"

[[coverage.exclude]]
module = "mbist_collar"
text = ["if (error_count != 16'hffff)"]
reason = "the count is cleared at the start of every run, and March C- reads each word five times, so a macro of at most 256 words gives at most 1,280 failing reads and the count never reaches 0xFFFF"

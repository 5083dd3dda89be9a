include = "signoff/dethead.limits.toml"
design = "design.json"
patience = 4
# cfg_clk is core_clk divided by two in the SoC, rising edges aligned
related_clocks = [["cfg_clk", "core_clk"]]

# the ECO stage's block is the one signed off; its extraction reads the routed block with -D variant=base
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/dethead/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dethead/$variant/6_final.odb"
gds = "build/flow/results/asap7/dethead/$variant/6_final.gds"

[power]
# feed points written by scripts/gen_bumps.py
sources.VDD = [["M9", 20.25, 19.0], ["M9", 20.25, 22.0], ["M9", 20.25, 25.0], ["M9", 20.25, 28.0], ["M9", 20.25, 31.0], ["M9", 26.50, 19.0], ["M9", 26.50, 22.0], ["M9", 26.50, 25.0], ["M9", 26.50, 28.0], ["M9", 26.50, 31.0], ["M9", 20.25, 119.0], ["M9", 20.25, 122.0], ["M9", 20.25, 125.0], ["M9", 20.25, 128.0], ["M9", 20.25, 131.0], ["M9", 26.50, 119.0], ["M9", 26.50, 122.0], ["M9", 26.50, 125.0], ["M9", 26.50, 128.0], ["M9", 26.50, 131.0], ["M9", 70.25, 69.0], ["M9", 70.25, 72.0], ["M9", 70.25, 75.0], ["M9", 70.25, 78.0], ["M9", 70.25, 81.0], ["M9", 76.50, 69.0], ["M9", 76.50, 72.0], ["M9", 76.50, 75.0], ["M9", 76.50, 78.0], ["M9", 76.50, 81.0], ["M9", 70.25, 169.0], ["M9", 70.25, 172.0], ["M9", 70.25, 175.0], ["M9", 70.25, 178.0], ["M9", 70.25, 181.0], ["M9", 76.50, 169.0], ["M9", 76.50, 172.0], ["M9", 76.50, 175.0], ["M9", 76.50, 178.0], ["M9", 76.50, 181.0], ["M9", 120.25, 19.0], ["M9", 120.25, 22.0], ["M9", 120.25, 25.0], ["M9", 120.25, 28.0], ["M9", 120.25, 31.0], ["M9", 126.50, 19.0], ["M9", 126.50, 22.0], ["M9", 126.50, 25.0], ["M9", 126.50, 28.0], ["M9", 126.50, 31.0], ["M9", 120.25, 119.0], ["M9", 120.25, 122.0], ["M9", 120.25, 125.0], ["M9", 120.25, 128.0], ["M9", 120.25, 131.0], ["M9", 126.50, 119.0], ["M9", 126.50, 122.0], ["M9", 126.50, 125.0], ["M9", 126.50, 128.0], ["M9", 126.50, 131.0], ["M9", 170.25, 69.0], ["M9", 170.25, 72.0], ["M9", 170.25, 75.0], ["M9", 170.25, 78.0], ["M9", 170.25, 81.0], ["M9", 176.50, 69.0], ["M9", 176.50, 72.0], ["M9", 176.50, 75.0], ["M9", 176.50, 78.0], ["M9", 176.50, 81.0], ["M9", 170.25, 169.0], ["M9", 170.25, 172.0], ["M9", 170.25, 175.0], ["M9", 170.25, 178.0], ["M9", 170.25, 181.0], ["M9", 176.50, 169.0], ["M9", 176.50, 172.0], ["M9", 176.50, 175.0], ["M9", 176.50, 178.0], ["M9", 176.50, 181.0], ["M9", 220.25, 19.0], ["M9", 220.25, 22.0], ["M9", 220.25, 25.0], ["M9", 220.25, 28.0], ["M9", 220.25, 31.0], ["M9", 226.50, 19.0], ["M9", 226.50, 22.0], ["M9", 226.50, 25.0], ["M9", 226.50, 28.0], ["M9", 226.50, 31.0], ["M9", 220.25, 119.0], ["M9", 220.25, 122.0], ["M9", 220.25, 125.0], ["M9", 220.25, 128.0], ["M9", 220.25, 131.0], ["M9", 226.50, 119.0], ["M9", 226.50, 122.0], ["M9", 226.50, 125.0], ["M9", 226.50, 128.0], ["M9", 226.50, 131.0], ["M9", 270.25, 69.0], ["M9", 270.25, 72.0], ["M9", 270.25, 75.0], ["M9", 270.25, 78.0], ["M9", 270.25, 81.0], ["M9", 276.50, 69.0], ["M9", 276.50, 72.0], ["M9", 276.50, 75.0], ["M9", 276.50, 78.0], ["M9", 276.50, 81.0], ["M9", 270.25, 169.0], ["M9", 270.25, 172.0], ["M9", 270.25, 175.0], ["M9", 270.25, 178.0], ["M9", 270.25, 181.0], ["M9", 276.50, 169.0], ["M9", 276.50, 172.0], ["M9", 276.50, 175.0], ["M9", 276.50, 178.0], ["M9", 276.50, 181.0]]
sources.VSS = [["M9", 23.50, 69.0], ["M9", 23.50, 72.0], ["M9", 23.50, 75.0], ["M9", 23.50, 78.0], ["M9", 23.50, 81.0], ["M9", 29.75, 69.0], ["M9", 29.75, 72.0], ["M9", 29.75, 75.0], ["M9", 29.75, 78.0], ["M9", 29.75, 81.0], ["M9", 23.50, 169.0], ["M9", 23.50, 172.0], ["M9", 23.50, 175.0], ["M9", 23.50, 178.0], ["M9", 23.50, 181.0], ["M9", 29.75, 169.0], ["M9", 29.75, 172.0], ["M9", 29.75, 175.0], ["M9", 29.75, 178.0], ["M9", 29.75, 181.0], ["M9", 73.50, 19.0], ["M9", 73.50, 22.0], ["M9", 73.50, 25.0], ["M9", 73.50, 28.0], ["M9", 73.50, 31.0], ["M9", 79.75, 19.0], ["M9", 79.75, 22.0], ["M9", 79.75, 25.0], ["M9", 79.75, 28.0], ["M9", 79.75, 31.0], ["M9", 73.50, 119.0], ["M9", 73.50, 122.0], ["M9", 73.50, 125.0], ["M9", 73.50, 128.0], ["M9", 73.50, 131.0], ["M9", 79.75, 119.0], ["M9", 79.75, 122.0], ["M9", 79.75, 125.0], ["M9", 79.75, 128.0], ["M9", 79.75, 131.0], ["M9", 123.50, 69.0], ["M9", 123.50, 72.0], ["M9", 123.50, 75.0], ["M9", 123.50, 78.0], ["M9", 123.50, 81.0], ["M9", 129.75, 69.0], ["M9", 129.75, 72.0], ["M9", 129.75, 75.0], ["M9", 129.75, 78.0], ["M9", 129.75, 81.0], ["M9", 123.50, 169.0], ["M9", 123.50, 172.0], ["M9", 123.50, 175.0], ["M9", 123.50, 178.0], ["M9", 123.50, 181.0], ["M9", 129.75, 169.0], ["M9", 129.75, 172.0], ["M9", 129.75, 175.0], ["M9", 129.75, 178.0], ["M9", 129.75, 181.0], ["M9", 173.50, 19.0], ["M9", 173.50, 22.0], ["M9", 173.50, 25.0], ["M9", 173.50, 28.0], ["M9", 173.50, 31.0], ["M9", 179.75, 19.0], ["M9", 179.75, 22.0], ["M9", 179.75, 25.0], ["M9", 179.75, 28.0], ["M9", 179.75, 31.0], ["M9", 173.50, 119.0], ["M9", 173.50, 122.0], ["M9", 173.50, 125.0], ["M9", 173.50, 128.0], ["M9", 173.50, 131.0], ["M9", 179.75, 119.0], ["M9", 179.75, 122.0], ["M9", 179.75, 125.0], ["M9", 179.75, 128.0], ["M9", 179.75, 131.0], ["M9", 223.50, 69.0], ["M9", 223.50, 72.0], ["M9", 223.50, 75.0], ["M9", 223.50, 78.0], ["M9", 223.50, 81.0], ["M9", 229.75, 69.0], ["M9", 229.75, 72.0], ["M9", 229.75, 75.0], ["M9", 229.75, 78.0], ["M9", 229.75, 81.0], ["M9", 223.50, 169.0], ["M9", 223.50, 172.0], ["M9", 223.50, 175.0], ["M9", 223.50, 178.0], ["M9", 223.50, 181.0], ["M9", 229.75, 169.0], ["M9", 229.75, 172.0], ["M9", 229.75, 175.0], ["M9", 229.75, 178.0], ["M9", 229.75, 181.0], ["M9", 273.50, 19.0], ["M9", 273.50, 22.0], ["M9", 273.50, 25.0], ["M9", 273.50, 28.0], ["M9", 273.50, 31.0], ["M9", 279.75, 19.0], ["M9", 279.75, 22.0], ["M9", 279.75, 25.0], ["M9", 279.75, 28.0], ["M9", 279.75, 31.0], ["M9", 273.50, 119.0], ["M9", 273.50, 122.0], ["M9", 273.50, 125.0], ["M9", 273.50, 128.0], ["M9", 273.50, 131.0], ["M9", 279.75, 119.0], ["M9", 279.75, 122.0], ["M9", 279.75, 125.0], ["M9", 279.75, 128.0], ["M9", 279.75, 131.0]]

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

# in scan mode the reset pins bypass their synchronizers and are synchronous inputs of their domains, which a
# capture pattern may toggle, so the tester drives them with the scan inputs' budget of half the shift period
[[timing.port]]
name = ["core_rst_n", "cfg_rst_n"]
modes = ["shift", "tap"]
input_pct = [0, 50]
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
reason = "the tester holds the functional inputs steady in the test modes. scan mode hands core_rst_n and cfg_rst_n straight to their domains as synchronous inputs, timed for setup and hold with the tester budget of half the shift period, and trst_n is the TAP's asynchronous reset"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func", "mbist"]
reason = "each pin reaches only the first flop of its reset_sync, a synchronizer on its own clock that samples both edges; its third stage roots the domain's reset tree, and copies of the third stage beside the handshake gates u_gate_* sample the settled second stage"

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

include = "signoff/dethead.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/dethead/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dethead/base/6_final.odb"
gds = "build/flow/results/asap7/dethead/base/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"

include = "signoff/kathak_ipf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/kathak_ipf/base/1_2_yosys.v"
odb = "build/flow/results/asap7/kathak_ipf/base/6_final.odb"
gds = "build/flow/results/asap7/kathak_ipf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

include = "signoff/mpt_slice.limits.toml"
design = "designs/mpt_slice.json"

[files]
synth = "build/mpt_slice/synth.v"
odb = "build/mpt_slice/final.odb"
gds = "build/mpt_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mpt_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpt_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched after global placement"

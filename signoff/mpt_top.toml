include = "signoff/mpt_top.limits.toml"
design = "designs/mpt_top.json"

[files]
synth = "build/mpt_top/synth.v"
odb = "build/mpt_top/final.odb"
gds = "build/mpt_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mpt_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpt_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched after global placement"

# hardened partitions; their views come from each partition's own run
[[macro]]
name = "mpt_stash"

[[macro]]
name = "mpt_slice"

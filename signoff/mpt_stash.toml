include = "signoff/mpt_stash.limits.toml"
design = "designs/mpt_stash.json"

[files]
synth = "build/mpt_stash/synth.v"
odb = "build/mpt_stash/final.odb"
gds = "build/mpt_stash/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mpt_stash.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpt_stash.shift.sdc"]


[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched after global placement"

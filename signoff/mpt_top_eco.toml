include = "signoff/mpt_top.limits.toml"
design = "designs/mpt_top.json"

# Run from the patched copy (make eco-tree). The top's own netlist and layout are the signed-off
# ones: its database is the signed-off top's DEF read over the ECO stash's abstract, and its
# GDS is merged again with the ECO's stash layout (make eco-top).
[files]
synth = "build/signed_off/mpt_top/synth.v"
odb = "build/mpt_top_eco/final.odb"
gds = "build/mpt_top_eco/final.gds"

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

# hardened partitions; their views come from each partition's own run, one corner a session
# the stash after the ECO, whose own run is signoff/mpt_stash_eco.toml
[[macro]]
name = "mpt_stash"
lef = "build/mpt_stash_eco/views/mpt_stash.lef"
gds = "build/mpt_stash_eco/final.gds"
lib = { slow = "build/mpt_stash_eco/views/mpt_stash_ss.lib", typical = "build/mpt_stash_eco/views/mpt_stash_tt.lib", fast = "build/mpt_stash_eco/views/mpt_stash_ff.lib" }
report = "build/signoff/mpt_stash_eco/report.json"

# the slices as signed off
[[macro]]
name = "mpt_slice"
lef = "build/signed_off/mpt_slice/views/mpt_slice.lef"
gds = "build/signed_off/mpt_slice/final.gds"
lib = { slow = "build/signed_off/mpt_slice/views/mpt_slice_ss.lib", typical = "build/signed_off/mpt_slice/views/mpt_slice_tt.lib", fast = "build/signed_off/mpt_slice/views/mpt_slice_ff.lib" }
report = "build/signed_off/signoff/mpt_slice/report.json"

# the signed-off top that the ECO leaves as it is
[frozen]
start = "build/signed_off/mpt_top/final.odb"
keep = ["netlist", "placement", "pins", "outline"]

# bump sites, written by scripts/bump_sites.tcl from the routed database
[power]
# 15 columns and 5 rows of bump sites, 38 for VDD and 37 for VSS
sources.VDD = [
  ["M9", 28.540, 15.600],
  ["M9", 28.540, 19.600],
  ["M9", 28.540, 23.600],
  ["M9", 28.540, 27.600],
  ["M9", 28.540, 102.000],
  ["M9", 28.540, 106.000],
  ["M9", 28.540, 110.000],
  ["M9", 28.540, 114.000],
  ["M9", 28.540, 188.400],
  ["M9", 28.540, 192.400],
  ["M9", 28.540, 196.400],
  ["M9", 28.540, 200.400],
  ["M9", 71.740, 58.800],
  ["M9", 71.740, 62.800],
  ["M9", 71.740, 66.800],
  ["M9", 71.740, 70.800],
  ["M9", 71.740, 145.200],
  ["M9", 71.740, 149.200],
  ["M9", 71.740, 153.200],
  ["M9", 71.740, 157.200],
  ["M9", 114.940, 15.600],
  ["M9", 114.940, 19.600],
  ["M9", 114.940, 23.600],
  ["M9", 114.940, 27.600],
  ["M9", 114.940, 102.000],
  ["M9", 114.940, 106.000],
  ["M9", 114.940, 110.000],
  ["M9", 114.940, 114.000],
  ["M9", 114.940, 188.400],
  ["M9", 114.940, 192.400],
  ["M9", 114.940, 196.400],
  ["M9", 114.940, 200.400],
  ["M9", 158.140, 58.800],
  ["M9", 158.140, 62.800],
  ["M9", 158.140, 66.800],
  ["M9", 158.140, 70.800],
  ["M9", 158.140, 145.200],
  ["M9", 158.140, 149.200],
  ["M9", 158.140, 153.200],
  ["M9", 158.140, 157.200],
  ["M9", 201.340, 15.600],
  ["M9", 201.340, 19.600],
  ["M9", 201.340, 23.600],
  ["M9", 201.340, 27.600],
  ["M9", 201.340, 102.000],
  ["M9", 201.340, 106.000],
  ["M9", 201.340, 110.000],
  ["M9", 201.340, 114.000],
  ["M9", 201.340, 188.400],
  ["M9", 201.340, 192.400],
  ["M9", 201.340, 196.400],
  ["M9", 201.340, 200.400],
  ["M9", 244.540, 58.800],
  ["M9", 244.540, 62.800],
  ["M9", 244.540, 66.800],
  ["M9", 244.540, 70.800],
  ["M9", 244.540, 145.200],
  ["M9", 244.540, 149.200],
  ["M9", 244.540, 153.200],
  ["M9", 244.540, 157.200],
  ["M9", 287.740, 15.600],
  ["M9", 287.740, 19.600],
  ["M9", 287.740, 23.600],
  ["M9", 287.740, 27.600],
  ["M9", 287.740, 102.000],
  ["M9", 287.740, 106.000],
  ["M9", 287.740, 110.000],
  ["M9", 287.740, 114.000],
  ["M9", 287.740, 188.400],
  ["M9", 287.740, 192.400],
  ["M9", 287.740, 196.400],
  ["M9", 287.740, 200.400],
  ["M9", 330.940, 58.800],
  ["M9", 330.940, 62.800],
  ["M9", 330.940, 66.800],
  ["M9", 330.940, 70.800],
  ["M9", 330.940, 145.200],
  ["M9", 330.940, 149.200],
  ["M9", 330.940, 153.200],
  ["M9", 330.940, 157.200],
  ["M9", 374.140, 15.600],
  ["M9", 374.140, 19.600],
  ["M9", 374.140, 23.600],
  ["M9", 374.140, 27.600],
  ["M9", 374.140, 102.000],
  ["M9", 374.140, 106.000],
  ["M9", 374.140, 110.000],
  ["M9", 374.140, 114.000],
  ["M9", 374.140, 188.400],
  ["M9", 374.140, 192.400],
  ["M9", 374.140, 196.400],
  ["M9", 374.140, 200.400],
  ["M9", 417.340, 58.800],
  ["M9", 417.340, 62.800],
  ["M9", 417.340, 66.800],
  ["M9", 417.340, 70.800],
  ["M9", 417.340, 145.200],
  ["M9", 417.340, 149.200],
  ["M9", 417.340, 153.200],
  ["M9", 417.340, 157.200],
  ["M9", 460.540, 15.600],
  ["M9", 460.540, 19.600],
  ["M9", 460.540, 23.600],
  ["M9", 460.540, 27.600],
  ["M9", 460.540, 102.000],
  ["M9", 460.540, 106.000],
  ["M9", 460.540, 110.000],
  ["M9", 460.540, 114.000],
  ["M9", 460.540, 188.400],
  ["M9", 460.540, 192.400],
  ["M9", 460.540, 196.400],
  ["M9", 460.540, 200.400],
  ["M9", 503.740, 58.800],
  ["M9", 503.740, 62.800],
  ["M9", 503.740, 66.800],
  ["M9", 503.740, 70.800],
  ["M9", 503.740, 145.200],
  ["M9", 503.740, 149.200],
  ["M9", 503.740, 153.200],
  ["M9", 503.740, 157.200],
  ["M9", 546.940, 15.600],
  ["M9", 546.940, 19.600],
  ["M9", 546.940, 23.600],
  ["M9", 546.940, 27.600],
  ["M9", 546.940, 102.000],
  ["M9", 546.940, 106.000],
  ["M9", 546.940, 110.000],
  ["M9", 546.940, 114.000],
  ["M9", 546.940, 188.400],
  ["M9", 546.940, 192.400],
  ["M9", 546.940, 196.400],
  ["M9", 546.940, 200.400],
  ["M9", 590.140, 58.800],
  ["M9", 590.140, 62.800],
  ["M9", 590.140, 66.800],
  ["M9", 590.140, 70.800],
  ["M9", 590.140, 145.200],
  ["M9", 590.140, 149.200],
  ["M9", 590.140, 153.200],
  ["M9", 590.140, 157.200],
  ["M9", 633.340, 15.600],
  ["M9", 633.340, 19.600],
  ["M9", 633.340, 23.600],
  ["M9", 633.340, 27.600],
  ["M9", 633.340, 102.000],
  ["M9", 633.340, 106.000],
  ["M9", 633.340, 110.000],
  ["M9", 633.340, 114.000],
  ["M9", 633.340, 188.400],
  ["M9", 633.340, 192.400],
  ["M9", 633.340, 196.400],
  ["M9", 633.340, 200.400],
]
sources.VSS = [
  ["M9", 26.140, 58.800],
  ["M9", 26.140, 62.800],
  ["M9", 26.140, 66.800],
  ["M9", 26.140, 70.800],
  ["M9", 26.140, 145.200],
  ["M9", 26.140, 149.200],
  ["M9", 26.140, 153.200],
  ["M9", 26.140, 157.200],
  ["M9", 69.340, 15.600],
  ["M9", 69.340, 19.600],
  ["M9", 69.340, 23.600],
  ["M9", 69.340, 27.600],
  ["M9", 69.340, 102.000],
  ["M9", 69.340, 106.000],
  ["M9", 69.340, 110.000],
  ["M9", 69.340, 114.000],
  ["M9", 69.340, 188.400],
  ["M9", 69.340, 192.400],
  ["M9", 69.340, 196.400],
  ["M9", 69.340, 200.400],
  ["M9", 112.540, 58.800],
  ["M9", 112.540, 62.800],
  ["M9", 112.540, 66.800],
  ["M9", 112.540, 70.800],
  ["M9", 112.540, 145.200],
  ["M9", 112.540, 149.200],
  ["M9", 112.540, 153.200],
  ["M9", 112.540, 157.200],
  ["M9", 155.740, 15.600],
  ["M9", 155.740, 19.600],
  ["M9", 155.740, 23.600],
  ["M9", 155.740, 27.600],
  ["M9", 155.740, 102.000],
  ["M9", 155.740, 106.000],
  ["M9", 155.740, 110.000],
  ["M9", 155.740, 114.000],
  ["M9", 155.740, 188.400],
  ["M9", 155.740, 192.400],
  ["M9", 155.740, 196.400],
  ["M9", 155.740, 200.400],
  ["M9", 198.940, 58.800],
  ["M9", 198.940, 62.800],
  ["M9", 198.940, 66.800],
  ["M9", 198.940, 70.800],
  ["M9", 198.940, 145.200],
  ["M9", 198.940, 149.200],
  ["M9", 198.940, 153.200],
  ["M9", 198.940, 157.200],
  ["M9", 242.140, 15.600],
  ["M9", 242.140, 19.600],
  ["M9", 242.140, 23.600],
  ["M9", 242.140, 27.600],
  ["M9", 242.140, 102.000],
  ["M9", 242.140, 106.000],
  ["M9", 242.140, 110.000],
  ["M9", 242.140, 114.000],
  ["M9", 242.140, 188.400],
  ["M9", 242.140, 192.400],
  ["M9", 242.140, 196.400],
  ["M9", 242.140, 200.400],
  ["M9", 285.340, 58.800],
  ["M9", 285.340, 62.800],
  ["M9", 285.340, 66.800],
  ["M9", 285.340, 70.800],
  ["M9", 285.340, 145.200],
  ["M9", 285.340, 149.200],
  ["M9", 285.340, 153.200],
  ["M9", 285.340, 157.200],
  ["M9", 328.540, 15.600],
  ["M9", 328.540, 19.600],
  ["M9", 328.540, 23.600],
  ["M9", 328.540, 27.600],
  ["M9", 328.540, 102.000],
  ["M9", 328.540, 106.000],
  ["M9", 328.540, 110.000],
  ["M9", 328.540, 114.000],
  ["M9", 328.540, 188.400],
  ["M9", 328.540, 192.400],
  ["M9", 328.540, 196.400],
  ["M9", 328.540, 200.400],
  ["M9", 371.740, 58.800],
  ["M9", 371.740, 62.800],
  ["M9", 371.740, 66.800],
  ["M9", 371.740, 70.800],
  ["M9", 371.740, 145.200],
  ["M9", 371.740, 149.200],
  ["M9", 371.740, 153.200],
  ["M9", 371.740, 157.200],
  ["M9", 414.940, 15.600],
  ["M9", 414.940, 19.600],
  ["M9", 414.940, 23.600],
  ["M9", 414.940, 27.600],
  ["M9", 414.940, 102.000],
  ["M9", 414.940, 106.000],
  ["M9", 414.940, 110.000],
  ["M9", 414.940, 114.000],
  ["M9", 414.940, 188.400],
  ["M9", 414.940, 192.400],
  ["M9", 414.940, 196.400],
  ["M9", 414.940, 200.400],
  ["M9", 458.140, 58.800],
  ["M9", 458.140, 62.800],
  ["M9", 458.140, 66.800],
  ["M9", 458.140, 70.800],
  ["M9", 458.140, 145.200],
  ["M9", 458.140, 149.200],
  ["M9", 458.140, 153.200],
  ["M9", 458.140, 157.200],
  ["M9", 501.340, 15.600],
  ["M9", 501.340, 19.600],
  ["M9", 501.340, 23.600],
  ["M9", 501.340, 27.600],
  ["M9", 501.340, 102.000],
  ["M9", 501.340, 106.000],
  ["M9", 501.340, 110.000],
  ["M9", 501.340, 114.000],
  ["M9", 501.340, 188.400],
  ["M9", 501.340, 192.400],
  ["M9", 501.340, 196.400],
  ["M9", 501.340, 200.400],
  ["M9", 544.540, 58.800],
  ["M9", 544.540, 62.800],
  ["M9", 544.540, 66.800],
  ["M9", 544.540, 70.800],
  ["M9", 544.540, 145.200],
  ["M9", 544.540, 149.200],
  ["M9", 544.540, 153.200],
  ["M9", 544.540, 157.200],
  ["M9", 587.740, 15.600],
  ["M9", 587.740, 19.600],
  ["M9", 587.740, 23.600],
  ["M9", 587.740, 27.600],
  ["M9", 587.740, 102.000],
  ["M9", 587.740, 106.000],
  ["M9", 587.740, 110.000],
  ["M9", 587.740, 114.000],
  ["M9", 587.740, 188.400],
  ["M9", 587.740, 192.400],
  ["M9", 587.740, 196.400],
  ["M9", 587.740, 200.400],
  ["M9", 630.940, 58.800],
  ["M9", 630.940, 62.800],
  ["M9", 630.940, 66.800],
  ["M9", 630.940, 70.800],
  ["M9", 630.940, 145.200],
  ["M9", 630.940, 149.200],
  ["M9", 630.940, 153.200],
  ["M9", 630.940, 157.200],
]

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

# the slices as signed off, their layout and views unchanged; their sign-off is run again from the
# patched copy (signoff/mpt_slice_eco.toml), since the slice's bench runs through the patched stash RTL
[[macro]]
name = "mpt_slice"
lef = "build/signed_off/mpt_slice/views/mpt_slice.lef"
gds = "build/signed_off/mpt_slice/final.gds"
lib = { slow = "build/signed_off/mpt_slice/views/mpt_slice_ss.lib", typical = "build/signed_off/mpt_slice/views/mpt_slice_tt.lib", fast = "build/signed_off/mpt_slice/views/mpt_slice_ff.lib" }
report = "build/signoff/mpt_slice_eco/report.json"

# the signed-off top that the ECO leaves as it is
[frozen]
start = "build/signed_off/mpt_top/final.odb"
keep = ["netlist", "placement", "pins", "outline"]

# bump sites, written by scripts/bump_sites.tcl from the routed database
[power]
# 15 columns and 5 rows of bump sites, 38 for VDD and 37 for VSS
sources.VDD = [
  ["M9", 19.540, 15.600],
  ["M9", 19.540, 19.600],
  ["M9", 19.540, 23.600],
  ["M9", 19.540, 27.600],
  ["M9", 25.540, 15.600],
  ["M9", 25.540, 19.600],
  ["M9", 25.540, 23.600],
  ["M9", 25.540, 27.600],
  ["M9", 19.540, 102.000],
  ["M9", 19.540, 106.000],
  ["M9", 19.540, 110.000],
  ["M9", 19.540, 114.000],
  ["M9", 25.540, 102.000],
  ["M9", 25.540, 106.000],
  ["M9", 25.540, 110.000],
  ["M9", 25.540, 114.000],
  ["M9", 19.540, 188.400],
  ["M9", 19.540, 192.400],
  ["M9", 19.540, 196.400],
  ["M9", 19.540, 200.400],
  ["M9", 25.540, 188.400],
  ["M9", 25.540, 192.400],
  ["M9", 25.540, 196.400],
  ["M9", 25.540, 200.400],
  ["M9", 61.540, 58.800],
  ["M9", 61.540, 62.800],
  ["M9", 61.540, 66.800],
  ["M9", 61.540, 70.800],
  ["M9", 67.540, 58.800],
  ["M9", 67.540, 62.800],
  ["M9", 67.540, 66.800],
  ["M9", 67.540, 70.800],
  ["M9", 61.540, 145.200],
  ["M9", 61.540, 149.200],
  ["M9", 61.540, 153.200],
  ["M9", 61.540, 157.200],
  ["M9", 67.540, 145.200],
  ["M9", 67.540, 149.200],
  ["M9", 67.540, 153.200],
  ["M9", 67.540, 157.200],
  ["M9", 103.540, 15.600],
  ["M9", 103.540, 19.600],
  ["M9", 103.540, 23.600],
  ["M9", 103.540, 27.600],
  ["M9", 109.540, 15.600],
  ["M9", 109.540, 19.600],
  ["M9", 109.540, 23.600],
  ["M9", 109.540, 27.600],
  ["M9", 103.540, 102.000],
  ["M9", 103.540, 106.000],
  ["M9", 103.540, 110.000],
  ["M9", 103.540, 114.000],
  ["M9", 109.540, 102.000],
  ["M9", 109.540, 106.000],
  ["M9", 109.540, 110.000],
  ["M9", 109.540, 114.000],
  ["M9", 103.540, 188.400],
  ["M9", 103.540, 192.400],
  ["M9", 103.540, 196.400],
  ["M9", 103.540, 200.400],
  ["M9", 109.540, 188.400],
  ["M9", 109.540, 192.400],
  ["M9", 109.540, 196.400],
  ["M9", 109.540, 200.400],
  ["M9", 145.540, 58.800],
  ["M9", 145.540, 62.800],
  ["M9", 145.540, 66.800],
  ["M9", 145.540, 70.800],
  ["M9", 151.540, 58.800],
  ["M9", 151.540, 62.800],
  ["M9", 151.540, 66.800],
  ["M9", 151.540, 70.800],
  ["M9", 157.540, 58.800],
  ["M9", 157.540, 62.800],
  ["M9", 157.540, 66.800],
  ["M9", 157.540, 70.800],
  ["M9", 145.540, 145.200],
  ["M9", 145.540, 149.200],
  ["M9", 145.540, 153.200],
  ["M9", 145.540, 157.200],
  ["M9", 151.540, 145.200],
  ["M9", 151.540, 149.200],
  ["M9", 151.540, 153.200],
  ["M9", 151.540, 157.200],
  ["M9", 157.540, 145.200],
  ["M9", 157.540, 149.200],
  ["M9", 157.540, 153.200],
  ["M9", 157.540, 157.200],
  ["M9", 187.540, 15.600],
  ["M9", 187.540, 19.600],
  ["M9", 187.540, 23.600],
  ["M9", 187.540, 27.600],
  ["M9", 193.540, 15.600],
  ["M9", 193.540, 19.600],
  ["M9", 193.540, 23.600],
  ["M9", 193.540, 27.600],
  ["M9", 199.540, 15.600],
  ["M9", 199.540, 19.600],
  ["M9", 199.540, 23.600],
  ["M9", 199.540, 27.600],
  ["M9", 187.540, 102.000],
  ["M9", 187.540, 106.000],
  ["M9", 187.540, 110.000],
  ["M9", 187.540, 114.000],
  ["M9", 193.540, 102.000],
  ["M9", 193.540, 106.000],
  ["M9", 193.540, 110.000],
  ["M9", 193.540, 114.000],
  ["M9", 199.540, 102.000],
  ["M9", 199.540, 106.000],
  ["M9", 199.540, 110.000],
  ["M9", 199.540, 114.000],
  ["M9", 187.540, 188.400],
  ["M9", 187.540, 192.400],
  ["M9", 187.540, 196.400],
  ["M9", 187.540, 200.400],
  ["M9", 193.540, 188.400],
  ["M9", 193.540, 192.400],
  ["M9", 193.540, 196.400],
  ["M9", 193.540, 200.400],
  ["M9", 199.540, 188.400],
  ["M9", 199.540, 192.400],
  ["M9", 199.540, 196.400],
  ["M9", 199.540, 200.400],
  ["M9", 235.540, 58.800],
  ["M9", 235.540, 62.800],
  ["M9", 235.540, 66.800],
  ["M9", 235.540, 70.800],
  ["M9", 241.540, 58.800],
  ["M9", 241.540, 62.800],
  ["M9", 241.540, 66.800],
  ["M9", 241.540, 70.800],
  ["M9", 235.540, 145.200],
  ["M9", 235.540, 149.200],
  ["M9", 235.540, 153.200],
  ["M9", 235.540, 157.200],
  ["M9", 241.540, 145.200],
  ["M9", 241.540, 149.200],
  ["M9", 241.540, 153.200],
  ["M9", 241.540, 157.200],
  ["M9", 277.540, 15.600],
  ["M9", 277.540, 19.600],
  ["M9", 277.540, 23.600],
  ["M9", 277.540, 27.600],
  ["M9", 283.540, 15.600],
  ["M9", 283.540, 19.600],
  ["M9", 283.540, 23.600],
  ["M9", 283.540, 27.600],
  ["M9", 277.540, 102.000],
  ["M9", 277.540, 106.000],
  ["M9", 277.540, 110.000],
  ["M9", 277.540, 114.000],
  ["M9", 283.540, 102.000],
  ["M9", 283.540, 106.000],
  ["M9", 283.540, 110.000],
  ["M9", 283.540, 114.000],
  ["M9", 277.540, 188.400],
  ["M9", 277.540, 192.400],
  ["M9", 277.540, 196.400],
  ["M9", 277.540, 200.400],
  ["M9", 283.540, 188.400],
  ["M9", 283.540, 192.400],
  ["M9", 283.540, 196.400],
  ["M9", 283.540, 200.400],
  ["M9", 319.540, 58.800],
  ["M9", 319.540, 62.800],
  ["M9", 319.540, 66.800],
  ["M9", 319.540, 70.800],
  ["M9", 325.540, 58.800],
  ["M9", 325.540, 62.800],
  ["M9", 325.540, 66.800],
  ["M9", 325.540, 70.800],
  ["M9", 319.540, 145.200],
  ["M9", 319.540, 149.200],
  ["M9", 319.540, 153.200],
  ["M9", 319.540, 157.200],
  ["M9", 325.540, 145.200],
  ["M9", 325.540, 149.200],
  ["M9", 325.540, 153.200],
  ["M9", 325.540, 157.200],
  ["M9", 361.540, 15.600],
  ["M9", 361.540, 19.600],
  ["M9", 361.540, 23.600],
  ["M9", 361.540, 27.600],
  ["M9", 367.540, 15.600],
  ["M9", 367.540, 19.600],
  ["M9", 367.540, 23.600],
  ["M9", 367.540, 27.600],
  ["M9", 373.540, 15.600],
  ["M9", 373.540, 19.600],
  ["M9", 373.540, 23.600],
  ["M9", 373.540, 27.600],
  ["M9", 361.540, 102.000],
  ["M9", 361.540, 106.000],
  ["M9", 361.540, 110.000],
  ["M9", 361.540, 114.000],
  ["M9", 367.540, 102.000],
  ["M9", 367.540, 106.000],
  ["M9", 367.540, 110.000],
  ["M9", 367.540, 114.000],
  ["M9", 373.540, 102.000],
  ["M9", 373.540, 106.000],
  ["M9", 373.540, 110.000],
  ["M9", 373.540, 114.000],
  ["M9", 361.540, 188.400],
  ["M9", 361.540, 192.400],
  ["M9", 361.540, 196.400],
  ["M9", 361.540, 200.400],
  ["M9", 367.540, 188.400],
  ["M9", 367.540, 192.400],
  ["M9", 367.540, 196.400],
  ["M9", 367.540, 200.400],
  ["M9", 373.540, 188.400],
  ["M9", 373.540, 192.400],
  ["M9", 373.540, 196.400],
  ["M9", 373.540, 200.400],
  ["M9", 403.540, 58.800],
  ["M9", 403.540, 62.800],
  ["M9", 403.540, 66.800],
  ["M9", 403.540, 70.800],
  ["M9", 409.540, 58.800],
  ["M9", 409.540, 62.800],
  ["M9", 409.540, 66.800],
  ["M9", 409.540, 70.800],
  ["M9", 415.540, 58.800],
  ["M9", 415.540, 62.800],
  ["M9", 415.540, 66.800],
  ["M9", 415.540, 70.800],
  ["M9", 403.540, 145.200],
  ["M9", 403.540, 149.200],
  ["M9", 403.540, 153.200],
  ["M9", 403.540, 157.200],
  ["M9", 409.540, 145.200],
  ["M9", 409.540, 149.200],
  ["M9", 409.540, 153.200],
  ["M9", 409.540, 157.200],
  ["M9", 415.540, 145.200],
  ["M9", 415.540, 149.200],
  ["M9", 415.540, 153.200],
  ["M9", 415.540, 157.200],
  ["M9", 451.540, 15.600],
  ["M9", 451.540, 19.600],
  ["M9", 451.540, 23.600],
  ["M9", 451.540, 27.600],
  ["M9", 457.540, 15.600],
  ["M9", 457.540, 19.600],
  ["M9", 457.540, 23.600],
  ["M9", 457.540, 27.600],
  ["M9", 451.540, 102.000],
  ["M9", 451.540, 106.000],
  ["M9", 451.540, 110.000],
  ["M9", 451.540, 114.000],
  ["M9", 457.540, 102.000],
  ["M9", 457.540, 106.000],
  ["M9", 457.540, 110.000],
  ["M9", 457.540, 114.000],
  ["M9", 451.540, 188.400],
  ["M9", 451.540, 192.400],
  ["M9", 451.540, 196.400],
  ["M9", 451.540, 200.400],
  ["M9", 457.540, 188.400],
  ["M9", 457.540, 192.400],
  ["M9", 457.540, 196.400],
  ["M9", 457.540, 200.400],
  ["M9", 493.540, 58.800],
  ["M9", 493.540, 62.800],
  ["M9", 493.540, 66.800],
  ["M9", 493.540, 70.800],
  ["M9", 499.540, 58.800],
  ["M9", 499.540, 62.800],
  ["M9", 499.540, 66.800],
  ["M9", 499.540, 70.800],
  ["M9", 493.540, 145.200],
  ["M9", 493.540, 149.200],
  ["M9", 493.540, 153.200],
  ["M9", 493.540, 157.200],
  ["M9", 499.540, 145.200],
  ["M9", 499.540, 149.200],
  ["M9", 499.540, 153.200],
  ["M9", 499.540, 157.200],
  ["M9", 535.540, 15.600],
  ["M9", 535.540, 19.600],
  ["M9", 535.540, 23.600],
  ["M9", 535.540, 27.600],
  ["M9", 541.540, 15.600],
  ["M9", 541.540, 19.600],
  ["M9", 541.540, 23.600],
  ["M9", 541.540, 27.600],
  ["M9", 535.540, 102.000],
  ["M9", 535.540, 106.000],
  ["M9", 535.540, 110.000],
  ["M9", 535.540, 114.000],
  ["M9", 541.540, 102.000],
  ["M9", 541.540, 106.000],
  ["M9", 541.540, 110.000],
  ["M9", 541.540, 114.000],
  ["M9", 535.540, 188.400],
  ["M9", 535.540, 192.400],
  ["M9", 535.540, 196.400],
  ["M9", 535.540, 200.400],
  ["M9", 541.540, 188.400],
  ["M9", 541.540, 192.400],
  ["M9", 541.540, 196.400],
  ["M9", 541.540, 200.400],
  ["M9", 577.540, 58.800],
  ["M9", 577.540, 62.800],
  ["M9", 577.540, 66.800],
  ["M9", 577.540, 70.800],
  ["M9", 583.540, 58.800],
  ["M9", 583.540, 62.800],
  ["M9", 583.540, 66.800],
  ["M9", 583.540, 70.800],
  ["M9", 589.540, 58.800],
  ["M9", 589.540, 62.800],
  ["M9", 589.540, 66.800],
  ["M9", 589.540, 70.800],
  ["M9", 577.540, 145.200],
  ["M9", 577.540, 149.200],
  ["M9", 577.540, 153.200],
  ["M9", 577.540, 157.200],
  ["M9", 583.540, 145.200],
  ["M9", 583.540, 149.200],
  ["M9", 583.540, 153.200],
  ["M9", 583.540, 157.200],
  ["M9", 589.540, 145.200],
  ["M9", 589.540, 149.200],
  ["M9", 589.540, 153.200],
  ["M9", 589.540, 157.200],
  ["M9", 619.540, 15.600],
  ["M9", 619.540, 19.600],
  ["M9", 619.540, 23.600],
  ["M9", 619.540, 27.600],
  ["M9", 625.540, 15.600],
  ["M9", 625.540, 19.600],
  ["M9", 625.540, 23.600],
  ["M9", 625.540, 27.600],
  ["M9", 631.540, 15.600],
  ["M9", 631.540, 19.600],
  ["M9", 631.540, 23.600],
  ["M9", 631.540, 27.600],
  ["M9", 619.540, 102.000],
  ["M9", 619.540, 106.000],
  ["M9", 619.540, 110.000],
  ["M9", 619.540, 114.000],
  ["M9", 625.540, 102.000],
  ["M9", 625.540, 106.000],
  ["M9", 625.540, 110.000],
  ["M9", 625.540, 114.000],
  ["M9", 631.540, 102.000],
  ["M9", 631.540, 106.000],
  ["M9", 631.540, 110.000],
  ["M9", 631.540, 114.000],
  ["M9", 619.540, 188.400],
  ["M9", 619.540, 192.400],
  ["M9", 619.540, 196.400],
  ["M9", 619.540, 200.400],
  ["M9", 625.540, 188.400],
  ["M9", 625.540, 192.400],
  ["M9", 625.540, 196.400],
  ["M9", 625.540, 200.400],
  ["M9", 631.540, 188.400],
  ["M9", 631.540, 192.400],
  ["M9", 631.540, 196.400],
  ["M9", 631.540, 200.400],
]
sources.VSS = [
  ["M9", 16.540, 58.800],
  ["M9", 16.540, 62.800],
  ["M9", 16.540, 66.800],
  ["M9", 16.540, 70.800],
  ["M9", 22.540, 58.800],
  ["M9", 22.540, 62.800],
  ["M9", 22.540, 66.800],
  ["M9", 22.540, 70.800],
  ["M9", 28.540, 58.800],
  ["M9", 28.540, 62.800],
  ["M9", 28.540, 66.800],
  ["M9", 28.540, 70.800],
  ["M9", 16.540, 145.200],
  ["M9", 16.540, 149.200],
  ["M9", 16.540, 153.200],
  ["M9", 16.540, 157.200],
  ["M9", 22.540, 145.200],
  ["M9", 22.540, 149.200],
  ["M9", 22.540, 153.200],
  ["M9", 22.540, 157.200],
  ["M9", 28.540, 145.200],
  ["M9", 28.540, 149.200],
  ["M9", 28.540, 153.200],
  ["M9", 28.540, 157.200],
  ["M9", 58.540, 15.600],
  ["M9", 58.540, 19.600],
  ["M9", 58.540, 23.600],
  ["M9", 58.540, 27.600],
  ["M9", 64.540, 15.600],
  ["M9", 64.540, 19.600],
  ["M9", 64.540, 23.600],
  ["M9", 64.540, 27.600],
  ["M9", 70.540, 15.600],
  ["M9", 70.540, 19.600],
  ["M9", 70.540, 23.600],
  ["M9", 70.540, 27.600],
  ["M9", 58.540, 102.000],
  ["M9", 58.540, 106.000],
  ["M9", 58.540, 110.000],
  ["M9", 58.540, 114.000],
  ["M9", 64.540, 102.000],
  ["M9", 64.540, 106.000],
  ["M9", 64.540, 110.000],
  ["M9", 64.540, 114.000],
  ["M9", 70.540, 102.000],
  ["M9", 70.540, 106.000],
  ["M9", 70.540, 110.000],
  ["M9", 70.540, 114.000],
  ["M9", 58.540, 188.400],
  ["M9", 58.540, 192.400],
  ["M9", 58.540, 196.400],
  ["M9", 58.540, 200.400],
  ["M9", 64.540, 188.400],
  ["M9", 64.540, 192.400],
  ["M9", 64.540, 196.400],
  ["M9", 64.540, 200.400],
  ["M9", 70.540, 188.400],
  ["M9", 70.540, 192.400],
  ["M9", 70.540, 196.400],
  ["M9", 70.540, 200.400],
  ["M9", 106.540, 58.800],
  ["M9", 106.540, 62.800],
  ["M9", 106.540, 66.800],
  ["M9", 106.540, 70.800],
  ["M9", 112.540, 58.800],
  ["M9", 112.540, 62.800],
  ["M9", 112.540, 66.800],
  ["M9", 112.540, 70.800],
  ["M9", 106.540, 145.200],
  ["M9", 106.540, 149.200],
  ["M9", 106.540, 153.200],
  ["M9", 106.540, 157.200],
  ["M9", 112.540, 145.200],
  ["M9", 112.540, 149.200],
  ["M9", 112.540, 153.200],
  ["M9", 112.540, 157.200],
  ["M9", 148.540, 15.600],
  ["M9", 148.540, 19.600],
  ["M9", 148.540, 23.600],
  ["M9", 148.540, 27.600],
  ["M9", 154.540, 15.600],
  ["M9", 154.540, 19.600],
  ["M9", 154.540, 23.600],
  ["M9", 154.540, 27.600],
  ["M9", 148.540, 102.000],
  ["M9", 148.540, 106.000],
  ["M9", 148.540, 110.000],
  ["M9", 148.540, 114.000],
  ["M9", 154.540, 102.000],
  ["M9", 154.540, 106.000],
  ["M9", 154.540, 110.000],
  ["M9", 154.540, 114.000],
  ["M9", 148.540, 188.400],
  ["M9", 148.540, 192.400],
  ["M9", 148.540, 196.400],
  ["M9", 148.540, 200.400],
  ["M9", 154.540, 188.400],
  ["M9", 154.540, 192.400],
  ["M9", 154.540, 196.400],
  ["M9", 154.540, 200.400],
  ["M9", 190.540, 58.800],
  ["M9", 190.540, 62.800],
  ["M9", 190.540, 66.800],
  ["M9", 190.540, 70.800],
  ["M9", 196.540, 58.800],
  ["M9", 196.540, 62.800],
  ["M9", 196.540, 66.800],
  ["M9", 196.540, 70.800],
  ["M9", 190.540, 145.200],
  ["M9", 190.540, 149.200],
  ["M9", 190.540, 153.200],
  ["M9", 190.540, 157.200],
  ["M9", 196.540, 145.200],
  ["M9", 196.540, 149.200],
  ["M9", 196.540, 153.200],
  ["M9", 196.540, 157.200],
  ["M9", 232.540, 15.600],
  ["M9", 232.540, 19.600],
  ["M9", 232.540, 23.600],
  ["M9", 232.540, 27.600],
  ["M9", 238.540, 15.600],
  ["M9", 238.540, 19.600],
  ["M9", 238.540, 23.600],
  ["M9", 238.540, 27.600],
  ["M9", 244.540, 15.600],
  ["M9", 244.540, 19.600],
  ["M9", 244.540, 23.600],
  ["M9", 244.540, 27.600],
  ["M9", 232.540, 102.000],
  ["M9", 232.540, 106.000],
  ["M9", 232.540, 110.000],
  ["M9", 232.540, 114.000],
  ["M9", 238.540, 102.000],
  ["M9", 238.540, 106.000],
  ["M9", 238.540, 110.000],
  ["M9", 238.540, 114.000],
  ["M9", 244.540, 102.000],
  ["M9", 244.540, 106.000],
  ["M9", 244.540, 110.000],
  ["M9", 244.540, 114.000],
  ["M9", 232.540, 188.400],
  ["M9", 232.540, 192.400],
  ["M9", 232.540, 196.400],
  ["M9", 232.540, 200.400],
  ["M9", 238.540, 188.400],
  ["M9", 238.540, 192.400],
  ["M9", 238.540, 196.400],
  ["M9", 238.540, 200.400],
  ["M9", 244.540, 188.400],
  ["M9", 244.540, 192.400],
  ["M9", 244.540, 196.400],
  ["M9", 244.540, 200.400],
  ["M9", 274.540, 58.800],
  ["M9", 274.540, 62.800],
  ["M9", 274.540, 66.800],
  ["M9", 274.540, 70.800],
  ["M9", 280.540, 58.800],
  ["M9", 280.540, 62.800],
  ["M9", 280.540, 66.800],
  ["M9", 280.540, 70.800],
  ["M9", 286.540, 58.800],
  ["M9", 286.540, 62.800],
  ["M9", 286.540, 66.800],
  ["M9", 286.540, 70.800],
  ["M9", 274.540, 145.200],
  ["M9", 274.540, 149.200],
  ["M9", 274.540, 153.200],
  ["M9", 274.540, 157.200],
  ["M9", 280.540, 145.200],
  ["M9", 280.540, 149.200],
  ["M9", 280.540, 153.200],
  ["M9", 280.540, 157.200],
  ["M9", 286.540, 145.200],
  ["M9", 286.540, 149.200],
  ["M9", 286.540, 153.200],
  ["M9", 286.540, 157.200],
  ["M9", 322.540, 15.600],
  ["M9", 322.540, 19.600],
  ["M9", 322.540, 23.600],
  ["M9", 322.540, 27.600],
  ["M9", 328.540, 15.600],
  ["M9", 328.540, 19.600],
  ["M9", 328.540, 23.600],
  ["M9", 328.540, 27.600],
  ["M9", 322.540, 102.000],
  ["M9", 322.540, 106.000],
  ["M9", 322.540, 110.000],
  ["M9", 322.540, 114.000],
  ["M9", 328.540, 102.000],
  ["M9", 328.540, 106.000],
  ["M9", 328.540, 110.000],
  ["M9", 328.540, 114.000],
  ["M9", 322.540, 188.400],
  ["M9", 322.540, 192.400],
  ["M9", 322.540, 196.400],
  ["M9", 322.540, 200.400],
  ["M9", 328.540, 188.400],
  ["M9", 328.540, 192.400],
  ["M9", 328.540, 196.400],
  ["M9", 328.540, 200.400],
  ["M9", 364.540, 58.800],
  ["M9", 364.540, 62.800],
  ["M9", 364.540, 66.800],
  ["M9", 364.540, 70.800],
  ["M9", 370.540, 58.800],
  ["M9", 370.540, 62.800],
  ["M9", 370.540, 66.800],
  ["M9", 370.540, 70.800],
  ["M9", 364.540, 145.200],
  ["M9", 364.540, 149.200],
  ["M9", 364.540, 153.200],
  ["M9", 364.540, 157.200],
  ["M9", 370.540, 145.200],
  ["M9", 370.540, 149.200],
  ["M9", 370.540, 153.200],
  ["M9", 370.540, 157.200],
  ["M9", 406.540, 15.600],
  ["M9", 406.540, 19.600],
  ["M9", 406.540, 23.600],
  ["M9", 406.540, 27.600],
  ["M9", 412.540, 15.600],
  ["M9", 412.540, 19.600],
  ["M9", 412.540, 23.600],
  ["M9", 412.540, 27.600],
  ["M9", 406.540, 102.000],
  ["M9", 406.540, 106.000],
  ["M9", 406.540, 110.000],
  ["M9", 406.540, 114.000],
  ["M9", 412.540, 102.000],
  ["M9", 412.540, 106.000],
  ["M9", 412.540, 110.000],
  ["M9", 412.540, 114.000],
  ["M9", 406.540, 188.400],
  ["M9", 406.540, 192.400],
  ["M9", 406.540, 196.400],
  ["M9", 406.540, 200.400],
  ["M9", 412.540, 188.400],
  ["M9", 412.540, 192.400],
  ["M9", 412.540, 196.400],
  ["M9", 412.540, 200.400],
  ["M9", 448.540, 58.800],
  ["M9", 448.540, 62.800],
  ["M9", 448.540, 66.800],
  ["M9", 448.540, 70.800],
  ["M9", 454.540, 58.800],
  ["M9", 454.540, 62.800],
  ["M9", 454.540, 66.800],
  ["M9", 454.540, 70.800],
  ["M9", 460.540, 58.800],
  ["M9", 460.540, 62.800],
  ["M9", 460.540, 66.800],
  ["M9", 460.540, 70.800],
  ["M9", 448.540, 145.200],
  ["M9", 448.540, 149.200],
  ["M9", 448.540, 153.200],
  ["M9", 448.540, 157.200],
  ["M9", 454.540, 145.200],
  ["M9", 454.540, 149.200],
  ["M9", 454.540, 153.200],
  ["M9", 454.540, 157.200],
  ["M9", 460.540, 145.200],
  ["M9", 460.540, 149.200],
  ["M9", 460.540, 153.200],
  ["M9", 460.540, 157.200],
  ["M9", 490.540, 15.600],
  ["M9", 490.540, 19.600],
  ["M9", 490.540, 23.600],
  ["M9", 490.540, 27.600],
  ["M9", 496.540, 15.600],
  ["M9", 496.540, 19.600],
  ["M9", 496.540, 23.600],
  ["M9", 496.540, 27.600],
  ["M9", 502.540, 15.600],
  ["M9", 502.540, 19.600],
  ["M9", 502.540, 23.600],
  ["M9", 502.540, 27.600],
  ["M9", 490.540, 102.000],
  ["M9", 490.540, 106.000],
  ["M9", 490.540, 110.000],
  ["M9", 490.540, 114.000],
  ["M9", 496.540, 102.000],
  ["M9", 496.540, 106.000],
  ["M9", 496.540, 110.000],
  ["M9", 496.540, 114.000],
  ["M9", 502.540, 102.000],
  ["M9", 502.540, 106.000],
  ["M9", 502.540, 110.000],
  ["M9", 502.540, 114.000],
  ["M9", 490.540, 188.400],
  ["M9", 490.540, 192.400],
  ["M9", 490.540, 196.400],
  ["M9", 490.540, 200.400],
  ["M9", 496.540, 188.400],
  ["M9", 496.540, 192.400],
  ["M9", 496.540, 196.400],
  ["M9", 496.540, 200.400],
  ["M9", 502.540, 188.400],
  ["M9", 502.540, 192.400],
  ["M9", 502.540, 196.400],
  ["M9", 502.540, 200.400],
  ["M9", 538.540, 58.800],
  ["M9", 538.540, 62.800],
  ["M9", 538.540, 66.800],
  ["M9", 538.540, 70.800],
  ["M9", 544.540, 58.800],
  ["M9", 544.540, 62.800],
  ["M9", 544.540, 66.800],
  ["M9", 544.540, 70.800],
  ["M9", 538.540, 145.200],
  ["M9", 538.540, 149.200],
  ["M9", 538.540, 153.200],
  ["M9", 538.540, 157.200],
  ["M9", 544.540, 145.200],
  ["M9", 544.540, 149.200],
  ["M9", 544.540, 153.200],
  ["M9", 544.540, 157.200],
  ["M9", 580.540, 15.600],
  ["M9", 580.540, 19.600],
  ["M9", 580.540, 23.600],
  ["M9", 580.540, 27.600],
  ["M9", 586.540, 15.600],
  ["M9", 586.540, 19.600],
  ["M9", 586.540, 23.600],
  ["M9", 586.540, 27.600],
  ["M9", 580.540, 102.000],
  ["M9", 580.540, 106.000],
  ["M9", 580.540, 110.000],
  ["M9", 580.540, 114.000],
  ["M9", 586.540, 102.000],
  ["M9", 586.540, 106.000],
  ["M9", 586.540, 110.000],
  ["M9", 586.540, 114.000],
  ["M9", 580.540, 188.400],
  ["M9", 580.540, 192.400],
  ["M9", 580.540, 196.400],
  ["M9", 580.540, 200.400],
  ["M9", 586.540, 188.400],
  ["M9", 586.540, 192.400],
  ["M9", 586.540, 196.400],
  ["M9", 586.540, 200.400],
  ["M9", 622.540, 58.800],
  ["M9", 622.540, 62.800],
  ["M9", 622.540, 66.800],
  ["M9", 622.540, 70.800],
  ["M9", 628.540, 58.800],
  ["M9", 628.540, 62.800],
  ["M9", 628.540, 66.800],
  ["M9", 628.540, 70.800],
  ["M9", 622.540, 145.200],
  ["M9", 622.540, 149.200],
  ["M9", 622.540, 153.200],
  ["M9", 622.540, 157.200],
  ["M9", 628.540, 145.200],
  ["M9", 628.540, 149.200],
  ["M9", 628.540, 153.200],
  ["M9", 628.540, 157.200],
]

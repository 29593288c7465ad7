# The signed-off slice, signed off again from the patched copy (make eco-tree): its layout is
# unchanged, and its bench, which runs through the top, now holds the patched stash RTL. The
# ECO top's levels check reads this run.
include = "signoff/mpt_slice.limits.toml"
design = "designs/mpt_slice.json"

# clk_slot is divided from clk_bank at the top and reaches the slice in a fixed phase
related_clocks = [["clk_bank", "clk_slot"]]

[files]
synth = "build/signed_off/mpt_slice/synth.v"
odb = "build/signed_off/mpt_slice/final.odb"
gds = "build/signed_off/mpt_slice/final.gds"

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

# port budgets of the partition; the top's flat timing confirms them
[[timing.port]]
name = ["acc_*", "lane_*", "slot_phase", "rst_bank_n"]
modes = ["func"]
input_ns = [0.020, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ret_*"]
modes = ["func"]
output_ns = [0.0, 1.366]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["acc_*", "lane_*", "slot_phase", "rst_bank_n"]
modes = ["shift"]
input_ns = [0.020, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode selects the clock mux at the top alone; the slice keeps the port so that every level has the same test pins"

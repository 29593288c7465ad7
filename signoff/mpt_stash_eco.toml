include = "signoff/mpt_stash.limits.toml"
design = "designs/mpt_stash.json"

# Run from the patched copy (make eco-tree), whose design names the patched RTL and bench.
# The netlist that equivalence compares with is the patched RTL's own synthesis.
[files]
synth = "build/mpt_stash_eco/synth_flat.v"
odb = "build/mpt_stash_eco/final.odb"
gds = "build/mpt_stash_eco/final.gds"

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

# port budgets of the partition; the top's flat timing confirms them
[[timing.port]]
name = ["port_rd0_valid", "port_rd1_valid", "port_rd0_index*", "port_rd1_index*", "port_wr*", "cfg_*", "rst_slot_n"]
modes = ["func"]
input_ns = [0.020, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["port_rd0_rvalid", "port_rd1_rvalid", "port_rd0_rdata*", "port_rd1_rdata*", "port_rd0_corr", "port_rd1_corr", "port_rd0_uerr", "port_rd1_uerr"]
modes = ["func"]
output_ns = [0.0, 1.366]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# loop state far below the north edge; the top compares it straight above that edge
[[timing.port]]
name = ["port_free*", "port_init_busy"]
modes = ["func"]
output_ns = [0.0, 1.166]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["s*_ret_*"]
modes = ["func"]
input_ns = [0.020, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["s*_acc_*", "s*_lane_*"]
modes = ["func"]
output_ns = [-0.020, 1.366]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.833]
output_ns = [0.0, 0.833]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["port_rd0_valid", "port_rd1_valid", "port_rd0_index*", "port_rd1_index*", "port_wr*", "cfg_*", "rst_slot_n", "s*_ret_*"]
modes = ["shift"]
input_ns = [0.020, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["s*_acc_*", "s*_lane_*"]
modes = ["shift"]
output_ns = [-0.020, 5.0]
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
reason = "test_mode selects the clock mux at the top alone; the stash keeps the port so that every level has the same test pins"

# the signed-off stash that the ECO starts from
[frozen]
start = "build/signed_off/mpt_stash/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
# The slew round after the ECO's repair (flow/mpt_stash/slew_round.tcl, three passes) gave far
# register sinks of gated clock nets 8 clock buffers of their own (slew_clk*), so that their
# clock pins stay under the clock slew limit; the 24 registers below moved behind those
# buffers. The tree's other cells, places and sinks are those of the signed-off stash. The list
# is the difference of the two databases' clock nets (make eco-clock-diff, on the ECO of the
# stash corrected for the walk restart, runs/2026-12-25-make-signoff).
except = [
  "slew_clk*",
  "u_loop.g_entry[10].u_entry.data[105]$_DFF_P_",
  "u_loop.g_entry[10].u_entry.data[99]$_DFF_P_",
  "u_loop.g_entry[13].u_entry.data[29]$_DFF_P_",
  "u_loop.g_entry[13].u_entry.data[30]$_DFF_P_",
  "u_loop.g_entry[13].u_entry.data[32]$_DFF_P_",
  "u_loop.g_entry[13].u_entry.data[34]$_DFF_P_",
  "u_loop.g_entry[13].u_entry.data[36]$_DFF_P_",
  "u_loop.g_entry[13].u_entry.data[37]$_DFF_P_",
  "u_loop.g_entry[13].u_entry.data[38]$_DFF_P_",
  "u_loop.g_entry[13].u_entry.data[41]$_DFF_P_",
  "u_loop.g_entry[13].u_entry.data[43]$_DFF_P_",
  "u_loop.g_entry[13].u_entry.data[44]$_DFF_P_",
  "u_loop.g_entry[2].u_entry.inject[0]$_SDFF_PP0_",
  "u_loop.g_entry[2].u_entry.inject[11]$_SDFF_PP0_",
  "u_loop.g_entry[2].u_entry.inject[13]$_SDFF_PP0_",
  "u_loop.g_entry[2].u_entry.inject[15]$_SDFF_PP0_",
  "u_loop.g_entry[2].u_entry.inject[1]$_SDFF_PP0_",
  "u_loop.g_entry[2].u_entry.inject[7]$_SDFF_PP0_",
  "u_loop.g_entry[2].u_entry.inject[8]$_SDFF_PP0_",
  "u_loop.g_entry[4].u_entry.inject[10]$_SDFF_PP0_",
  "u_loop.g_entry[4].u_entry.inject[11]$_SDFF_PP0_",
  "u_loop.g_entry[4].u_entry.inject[13]$_SDFF_PP0_",
  "u_loop.g_entry[4].u_entry.inject[14]$_SDFF_PP0_",
  "u_loop.g_entry[4].u_entry.inject[9]$_SDFF_PP0_",
]
reason = "clock buffers added by the slew round after the ECO's routing, and the registers moved behind them"

# targets of the ECO, from the specification's ECO section
[[goal]]
figure = "cells_added"
max = 2300

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "nets_rerouted"
max = 4000

[[goal]]
figure = "utilisation_pct"
max = 52.0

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
# register sinks of gated clock nets 26 clock buffers of their own (slew_clk*), so that their
# clock pins stay under the clock slew limit; the 58 registers below moved behind those
# buffers. The tree's other cells, places and sinks are those of the signed-off stash. The list
# is the difference of the two databases' clock nets (make eco-clock-diff, on the ECO of the
# stash rebuilt at commit 8195de4, runs/2026-12-24-rebuild).
except = [
  "slew_clk*",
  "u_delay_rd0.g_stage[1].word[42]$_DFF_P_",
  "u_delay_rd0.g_stage[2].word[40]$_DFF_P_",
  "u_delay_rd0.g_stage[2].word[43]$_DFF_P_",
  "u_delay_rd0.g_stage[2].word[49]$_DFF_P_",
  "u_delay_rd0.g_stage[2].word[50]$_DFF_P_",
  "u_delay_rd0.g_stage[2].word[51]$_DFF_P_",
  "u_delay_rd1.data_out[43]$_DFF_P_",
  "u_delay_rd1.g_stage[2].word[118]$_DFF_P_",
  "u_delay_rd1.g_stage[2].word[39]$_DFF_P_",
  "u_delay_rd1.g_stage[2].word[43]$_DFF_P_",
  "u_delay_rd1.g_stage[2].word[45]$_DFF_P_",
  "u_delay_rd1.g_stage[2].word[47]$_DFF_P_",
  "u_delay_rd1.g_stage[2].word[48]$_DFF_P_",
  "u_delay_rd1.g_stage[2].word[49]$_DFF_P_",
  "u_delay_rd1.g_stage[2].word[50]$_DFF_P_",
  "u_delay_rd1.g_stage[2].word[54]$_DFF_P_",
  "u_delay_rd1.g_stage[2].word[55]$_DFF_P_",
  "u_delay_rd1.g_stage[2].word[74]$_DFF_P_",
  "u_delay_rd1.g_stage[3].word[40]$_DFF_P_",
  "u_delay_rd1.g_stage[3].word[47]$_DFF_P_",
  "u_delay_rd1.g_stage[3].word[52]$_DFF_P_",
  "u_delay_rd1.g_stage[3].word[55]$_DFF_P_",
  "u_delay_rd1.g_stage[3].word[56]$_DFF_P_",
  "u_loop.g_entry[18].u_entry.data[102]$_DFF_P_",
  "u_loop.g_entry[18].u_entry.data[103]$_DFF_P_",
  "u_loop.g_entry[18].u_entry.data[104]$_DFF_P_",
  "u_loop.g_entry[18].u_entry.data[107]$_DFF_P_",
  "u_loop.g_entry[18].u_entry.data[95]$_DFF_P_",
  "u_loop.g_entry[18].u_entry.data[96]$_DFF_P_",
  "u_loop.g_entry[19].u_entry.data[46]$_DFF_P_",
  "u_loop.g_entry[19].u_entry.data[49]$_DFF_P_",
  "u_loop.g_entry[19].u_entry.data[50]$_DFF_P_",
  "u_loop.g_entry[19].u_entry.data[51]$_DFF_P_",
  "u_loop.g_entry[19].u_entry.data[52]$_DFF_P_",
  "u_loop.g_entry[19].u_entry.data[54]$_DFF_P_",
  "u_loop.g_entry[1].u_entry.inject[11]$_SDFF_PP0_",
  "u_loop.g_entry[1].u_entry.inject[12]$_SDFF_PP0_",
  "u_loop.g_entry[1].u_entry.inject[2]$_SDFF_PP0_",
  "u_loop.g_entry[1].u_entry.inject[6]$_SDFF_PP0_",
  "u_loop.g_entry[1].u_entry.inject[8]$_SDFF_PP0_",
  "u_loop.g_entry[1].u_entry.inject[9]$_SDFF_PP0_",
  "u_loop.g_entry[22].u_entry.data[36]$_DFF_P_",
  "u_loop.g_entry[22].u_entry.data[41]$_DFF_P_",
  "u_loop.g_entry[22].u_entry.data[42]$_DFF_P_",
  "u_loop.g_entry[23].u_entry.data[112]$_DFF_P_",
  "u_loop.g_entry[4].u_entry.data[50]$_DFF_P_",
  "u_loop.g_entry[4].u_entry.data[51]$_DFF_P_",
  "u_loop.g_entry[4].u_entry.data[54]$_DFF_P_",
  "u_loop.g_entry[5].u_entry.data[49]$_DFF_P_",
  "u_loop.g_entry[5].u_entry.data[50]$_DFF_P_",
  "u_loop.g_entry[5].u_entry.data[51]$_DFF_P_",
  "u_loop.g_entry[5].u_entry.data[52]$_DFF_P_",
  "u_loop.g_entry[5].u_entry.data[54]$_DFF_P_",
  "u_loop.g_entry[5].u_entry.data[57]$_DFF_P_",
  "u_loop.g_entry[6].u_entry.data[50]$_DFF_P_",
  "u_loop.g_entry[6].u_entry.data[51]$_DFF_P_",
  "u_loop.g_entry[6].u_entry.data[52]$_DFF_P_",
  "u_loop.g_entry[6].u_entry.data[54]$_DFF_P_",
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

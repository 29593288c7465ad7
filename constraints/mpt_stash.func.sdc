# clk_slot

# Two clk_bank periods of 833 ps at the top.
create_clock -name clk_slot -period 1666 [get_ports clk_slot]
set_clock_uncertainty -setup 50 [get_clocks clk_slot]
set_clock_uncertainty -hold 8 [get_clocks clk_slot]

# The top delivers clk_slot to the stash about 200 ps after its clk_bank port.
set_clock_latency -source 200 [get_clocks clk_slot]

# on-chip variation

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# Scan enable is held low, so every scan flop takes its functional input and every
# clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets

source /opt/signoff/sdc.tcl
set slot_side [at_mean_arrival clk_slot]

# Port side (north edge). The top's port registers and configuration registers sit under its
# pins and reach this edge over a bus of up to about 60 um, so they take 500 ps. The earliest
# change is a register's clock-to-output at the fast corner, above 20 ps.
set top_inputs [get_ports {port_rd?_valid port_rd?_index* port_wr* cfg_* rst_slot_n}]
set_input_delay {*}$slot_side -max 500 $top_inputs
set_input_delay {*}$slot_side -min 20 $top_inputs

# The return registers drive the north pins, and the path from a register to its pin may take
# 300 ps. The top merges register reads into the returns behind its own pins.
set top_outputs [get_ports {port_rd?_rvalid port_rd?_rdata* port_rd?_corr port_rd?_uerr}]
set_output_delay {*}$slot_side -max 1366 $top_outputs
set_output_delay {*}$slot_side -min 0 $top_outputs

# The free count and the walker's busy flag are loop state, placed with the entries up to
# 140 um below the north edge of the row-high stash, so they take 500 ps. The top compares them
# in its ready register straight above that edge, which needs less than half of the 1,100 ps
# left to it.
set status_outputs [get_ports {port_free* port_init_busy}]
set_output_delay {*}$slot_side -max 1166 $status_outputs
set_output_delay {*}$slot_side -min 0 $status_outputs

# Slice side (east and west edges). Each slice drives its return pins from registers within
# 300 ps, and the 12 um channel adds up to 100 ps.
set slice_inputs [get_ports s?_ret_*]
set_input_delay {*}$slot_side -max 400 $slice_inputs
set_input_delay {*}$slot_side -min 20 $slice_inputs

# The request and lane registers drive the slice pins within 300 ps. Each slice registers them
# straight behind its pins, and the hold time of its LVT and SLVT scan flops at the fast
# corner is below 20 ps.
set slice_outputs [get_ports {s?_acc_* s?_lane_*}]
set_output_delay {*}$slot_side -max 1366 $slice_outputs
set_output_delay {*}$slot_side -min -20 $slice_outputs

# The stash's chains 2 and 3 are clk_slot chains at the top, whose scan ports take half the
# slot period, 833 ps. The top's wiring between its scan ports and the north pins may take up
# to 267 ps more, which leaves 516 ps to the stash between a pin and its first or last flop:
# room for the hold buffers that a minimum of 0 asks in front of the first flop. (A budget
# of 1,400 ps, from half a clk_bank period, left 216 ps, and the first flop with its hold
# buffers missed it by 44.8 ps at SS.)
set_input_delay {*}$slot_side -max 1100 [get_ports scan_in*]
set_input_delay {*}$slot_side -min 0 [get_ports scan_in*]
set_output_delay {*}$slot_side -max 1100 [get_ports scan_out*]
set_output_delay {*}$slot_side -min 0 [get_ports scan_out*]
set_input_delay {*}$slot_side -max 833 [get_ports {scan_en test_mode}]
set_input_delay {*}$slot_side -min 0 [get_ports {scan_en test_mode}]

# clk_bank

create_clock -name clk_bank -period 833 [get_ports clk_bank]
set_clock_uncertainty -setup 25 [get_clocks clk_bank]
set_clock_uncertainty -hold 8 [get_clocks clk_bank]

# clk_slot

# Exactly two clk_bank periods, so that the slot edge and every other bank edge coincide.
create_clock -name clk_slot -period 1666 [get_ports clk_slot]
set_clock_uncertainty -setup 50 [get_clocks clk_slot]
set_clock_uncertainty -hold 8 [get_clocks clk_slot]

# clock arrival at the slice pins

# The top delivers both clocks about 200 ps after the clk_bank port and balances them to within
# 30 ps of each other. The 30 ps are added to the uncertainty of every crossing between them.
set_clock_latency -source 200 [get_clocks {clk_bank clk_slot}]
set_clock_uncertainty -setup 80 -from [get_clocks clk_slot] -to [get_clocks clk_bank]
set_clock_uncertainty -setup 80 -from [get_clocks clk_bank] -to [get_clocks clk_slot]
set_clock_uncertainty -hold 38 -from [get_clocks clk_slot] -to [get_clocks clk_bank]
set_clock_uncertainty -hold 38 -from [get_clocks clk_bank] -to [get_clocks clk_slot]

# on-chip variation

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it is derated by 10%: its delays, and its setup and hold
# checks.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]
# OpenSTA takes a hold check's derate from -early, so both checks are derated to 55 ps.
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]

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
set bank_side [at_mean_arrival clk_bank]

# Every input is driven straight from a register in the stash or the top, which may use 300 ps
# from its clock to its pin. The channel or the top's bus adds up to 100 ps. The shortest
# clock-to-output of those registers at the fast corner is above 20 ps.
set slot_inputs [get_ports {acc_* lane_*}]
set_input_delay {*}$slot_side -max 400 $slot_inputs
set_input_delay {*}$slot_side -min 20 $slot_inputs

set bank_inputs [get_ports {slot_phase rst_bank_n}]
set_input_delay {*}$bank_side -max 400 $bank_inputs
set_input_delay {*}$bank_side -min 20 $bank_inputs

# The return registers drive the pins, and the path from a register to its pin may take 300 ps.
# The stash merges the returns behind its pins, so it needs no hold margin from the slice.
set slot_outputs [get_ports ret_*]
set_output_delay {*}$slot_side -max 1366 $slot_outputs
set_output_delay {*}$slot_side -min 0 $slot_outputs

# Scan pins pass straight through the top to its own scan ports, which take half a clk_bank
# period. Of the remaining 416 ps the slice may use about 210 ps, the top's wiring the rest.
# Chain 0 holds the clk_bank flops and chain 1 the clk_slot flops, so each pair of scan pins
# is timed against the clock of its own chain. (Timed against clk_bank, the scan_in[1] path
# took the 38 ps crossing margin and missed hold by 47.6 ps at FF after routing.)
set_input_delay {*}$bank_side -max 600 [get_ports {scan_in[0]}]
set_input_delay {*}$bank_side -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$bank_side -max 600 [get_ports {scan_out[0]}]
set_output_delay {*}$bank_side -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$slot_side -max 600 [get_ports {scan_in[1]}]
set_input_delay {*}$slot_side -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$slot_side -max 600 [get_ports {scan_out[1]}]
set_output_delay {*}$slot_side -min 0 [get_ports {scan_out[1]}]
set_input_delay {*}$bank_side -max 417 [get_ports {scan_en test_mode}]
set_input_delay {*}$bank_side -min 0 [get_ports {scan_en test_mode}]

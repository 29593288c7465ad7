# clocks

# In shift mode the top passes clk_bank to both clock pins of the slice, so the two clocks
# have one period and one phase.
create_clock -name clk_bank -period 10000 [get_ports clk_bank]
create_clock -name clk_slot -period 10000 [get_ports clk_slot]
set_clock_uncertainty -setup 25 [get_clocks {clk_bank clk_slot}]
set_clock_uncertainty -hold 8 [get_clocks {clk_bank clk_slot}]

# The two pins are fed from one mux output at the top, but through separate buffers, so their
# arrivals are taken to differ by up to 30 ps, as in the functional mode.
set_clock_latency -source 200 [get_clocks {clk_bank clk_slot}]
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
# Scan enable is held high, so every scan flop takes the previous flop of its chain and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets

source /opt/signoff/sdc.tcl
set slot_side [at_mean_arrival clk_slot]
set bank_side [at_mean_arrival clk_bank]

# Half the shift period on each side of every port. The functional inputs come from the same
# registers in the stash and the top as in the functional mode, whose clock-to-output is
# above 20 ps.
set slot_inputs [get_ports {acc_* lane_*}]
set_input_delay {*}$slot_side -max 5000 $slot_inputs
set_input_delay {*}$slot_side -min 20 $slot_inputs
set_output_delay {*}$slot_side -max 5000 [get_ports ret_*]
set_output_delay {*}$slot_side -min 0 [get_ports ret_*]

# Each pair of scan pins is timed against the clock of its own chain: chain 0 holds the
# clk_bank flops, chain 1 the clk_slot flops.
set bank_inputs [get_ports {slot_phase rst_bank_n}]
set_input_delay {*}$bank_side -max 5000 $bank_inputs
set_input_delay {*}$bank_side -min 20 $bank_inputs
set test_inputs [get_ports {scan_in[0] scan_en test_mode}]
set_input_delay {*}$bank_side -max 5000 $test_inputs
set_input_delay {*}$bank_side -min 0 $test_inputs
set_output_delay {*}$bank_side -max 5000 [get_ports {scan_out[0]}]
set_output_delay {*}$bank_side -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$slot_side -max 5000 [get_ports {scan_in[1]}]
set_input_delay {*}$slot_side -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$slot_side -max 5000 [get_ports {scan_out[1]}]
set_output_delay {*}$slot_side -min 0 [get_ports {scan_out[1]}]

# clocks

# In shift mode the top passes clk_bank to the clk_slot pin at the shift rate.
create_clock -name clk_slot -period 10000 [get_ports clk_slot]
set_clock_uncertainty -setup 25 [get_clocks clk_slot]
set_clock_uncertainty -hold 8 [get_clocks clk_slot]
set_clock_latency -source 200 [get_clocks clk_slot]

# on-chip variation

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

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

# Half the shift period on each side of every port. The functional pins meet the same
# registers in the top and the slices as in the functional mode, with the same 20 ps of hold
# on each side of the slice pins.
set_input_delay {*}$slot_side -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$slot_side -min 20 [all_inputs -no_clocks]
set_input_delay {*}$slot_side -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$slot_side -max 5000 [all_outputs]
set_output_delay {*}$slot_side -min 0 [all_outputs]
set_output_delay {*}$slot_side -min -20 [get_ports {s*_acc_* s*_lane_*}]

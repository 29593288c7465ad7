# clk_bank

# In shift mode the test mux passes clk_bank to every slot register, so one clock runs the
# whole design at the shift rate.
create_clock -name clk_bank -period 10000 [get_ports clk_bank]
set_clock_uncertainty -setup 25 [get_clocks clk_bank]
set_clock_uncertainty -hold 8 [get_clocks clk_bank]

# on-chip variation

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# Scan enable is held high, so every scan flop takes the previous flop of its chain and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode is held high, so the clock mux passes clk_bank to the slot registers.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets

source /opt/signoff/sdc.tcl
set bank_side [at_mean_arrival clk_bank]

# Half the shift period on each side of every port.
set_input_delay {*}$bank_side -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$bank_side -min 0 [all_inputs -no_clocks]
set_output_delay {*}$bank_side -max 5000 [all_outputs]
set_output_delay {*}$bank_side -min 0 [all_outputs]

# clk_bank

create_clock -name clk_bank -period 833 [get_ports clk_bank]
set_clock_uncertainty -setup 25 [get_clocks clk_bank]
set_clock_uncertainty -hold 8 [get_clocks clk_bank]

# clk_slot

# The slot clock is the divider register's output after the test mux. It is declared on the mux
# cell rather than on the register, because the tree builder fails on a clock created at a
# register output. It rises at the clk_bank edge that starts a slot.
create_generated_clock -name clk_slot -source [get_ports clk_bank] -divide_by 2 [get_pins u_clock_mux.u_cell/Y]
set_clock_uncertainty -setup 50 [get_clocks clk_slot]
set_clock_uncertainty -hold 8 [get_clocks clk_slot]

# on-chip variation

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# Scan enable is held low, so every scan flop takes its functional input and every
# clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Test mode is held low, so the clock mux passes the divided slot clock.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets

source /opt/signoff/sdc.tcl
set slot_side [at_mean_arrival clk_slot]
set bank_side [at_mean_arrival clk_bank]

# read ports
set read_inputs [get_ports {rd0_valid rd0_index* rd0_cfg rd1_valid rd1_index*}]
set_input_delay {*}$slot_side -max 1085 $read_inputs
set_input_delay {*}$slot_side -min 0 $read_inputs
set read_outputs [get_ports {rd0_rvalid rd0_rdata* rd0_rerr rd1_rvalid rd1_rdata* rd1_rerr}]
set_output_delay {*}$slot_side -max 1085 $read_outputs
set_output_delay {*}$slot_side -min 0 $read_outputs

# write ports
set write_inputs [get_ports {wr0_valid wr0_index* wr0_data* wr0_cfg wr1_valid wr1_index* wr1_data*}]
set_input_delay {*}$slot_side -max 750 $write_inputs
set_input_delay {*}$slot_side -min 0 $write_inputs
set_output_delay {*}$slot_side -max 750 [get_ports {wr0_ready wr1_ready}]
set_output_delay {*}$slot_side -min 0 [get_ports {wr0_ready wr1_ready}]

# slot phase and resets, half a period of their own clocks
set_input_delay {*}$bank_side -max 417 [get_ports {slot_phase rst_bank_n}]
set_input_delay {*}$bank_side -min 0 [get_ports {slot_phase rst_bank_n}]
set_input_delay {*}$slot_side -max 833 [get_ports rst_slot_n]
set_input_delay {*}$slot_side -min 0 [get_ports rst_slot_n]

# scan ports, timed in this mode too at half the period of their clock
# Each chain holds the flops of one clock, and its ports are timed against that clock, so
# that no chain takes the partitions' crossing margin. Chains 0, 4, 6, 8 and 10 are on
# clk_bank; chain 1, the stash's chains 2 and 3 and the slices' chains 5, 7, 9 and 11 are on
# clk_slot.
set bank_scan_in [get_ports {scan_in[0] scan_in[4] scan_in[6] scan_in[8] scan_in[10]}]
set bank_scan_out [get_ports {scan_out[0] scan_out[4] scan_out[6] scan_out[8] scan_out[10]}]
set slot_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[7] scan_in[9] scan_in[11]}]
set slot_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[7] scan_out[9] scan_out[11]}]
set_input_delay {*}$bank_side -max 417 $bank_scan_in
set_input_delay {*}$bank_side -min 0 $bank_scan_in
set_output_delay {*}$bank_side -max 417 $bank_scan_out
set_output_delay {*}$bank_side -min 0 $bank_scan_out
set_input_delay {*}$slot_side -max 833 $slot_scan_in
set_input_delay {*}$slot_side -min 0 $slot_scan_in
set_output_delay {*}$slot_side -max 833 $slot_scan_out
set_output_delay {*}$slot_side -min 0 $slot_scan_out
set_input_delay {*}$bank_side -max 417 [get_ports {scan_en test_mode}]
set_input_delay {*}$bank_side -min 0 [get_ports {scan_en test_mode}]

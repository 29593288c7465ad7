# clk_bank

create_clock -name clk_bank -period 10000 [get_ports clk_bank]
set_clock_uncertainty -setup 25 [get_clocks clk_bank]
set_clock_uncertainty -hold 8 [get_clocks clk_bank]

# clk_slot

# In shift mode the test mux passes clk_bank to every slot register, so both clocks run at the
# shift rate. The mux output keeps a clock of its own, so that the ports of a chain can be
# timed against the clock of its flops.
create_generated_clock -name clk_slot -source [get_ports clk_bank] -divide_by 1 -combinational [get_pins u_clock_mux.u_cell/Y]
set_clock_uncertainty -setup 25 [get_clocks clk_slot]
set_clock_uncertainty -hold 8 [get_clocks clk_slot]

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
set slot_side [at_mean_arrival clk_slot]

# Half the shift period on each side of every port, against the clock of the registers behind
# it. Chains 0, 4, 6, 8 and 10 are on clk_bank, the others on clk_slot.
set bank_inputs [get_ports {slot_phase rst_bank_n scan_en test_mode scan_in[0] scan_in[4] scan_in[6] scan_in[8] scan_in[10]}]
set_input_delay {*}$bank_side -max 5000 $bank_inputs
set_input_delay {*}$bank_side -min 0 $bank_inputs
set bank_outputs [get_ports {scan_out[0] scan_out[4] scan_out[6] scan_out[8] scan_out[10]}]
set_output_delay {*}$bank_side -max 5000 $bank_outputs
set_output_delay {*}$bank_side -min 0 $bank_outputs

set slot_inputs [get_ports {rst_slot_n rd?_valid rd?_index* rd0_cfg wr?_valid wr?_index* wr?_data* wr0_cfg scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[7] scan_in[9] scan_in[11]}]
set_input_delay {*}$slot_side -max 5000 $slot_inputs
set_input_delay {*}$slot_side -min 0 $slot_inputs
set slot_outputs [get_ports {rd?_rvalid rd?_rdata* rd?_rerr wr?_ready scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[7] scan_out[9] scan_out[11]}]
set_output_delay {*}$slot_side -max 5000 $slot_outputs
set_output_delay {*}$slot_side -min 0 $slot_outputs

source $::env(SCRIPTS_DIR)/synth.tcl

# The frontend writes the slice's genvar and the stash's default depth as parameters of the
# black-box instances, which the timer's netlist reader rejects. Both partitions are built at
# their defaults, so the parameters are dropped and the netlist written again.
setparam -unset k t:mpt_slice
setparam -unset STASH_DEPTH t:mpt_stash
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v

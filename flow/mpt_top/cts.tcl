source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/mpt_top/partitions.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
read_db $::env(FLOW_DIR)/6_tree.odb
source $::env(FLOW_ROOT)/flow/session.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
set sdc $::env(FLOW_ROOT)/constraints/mpt_top.func.sdc
read_constraints $sdc
set_propagated_clock [all_clocks]
partition_hold_margin $sdc 10
set dir $::env(FLOW_DIR)
estimate_parasitics -placement
report_stage $dir/reports/cts_tree.txt

# repair
# Hold is repaired with 10 ps of margin, as in the partitions. Nearly every input port needs
# hold buffers, because the top's registers sit a partition's insertion behind the clock root
# and the derates act on all of it.
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 100
detailed_placement
optimize_mirroring
mend_hold 10
detailed_placement
global_connect
check_placement -verbose
check_supplies
check_constraints

estimate_parasitics -placement
report_stage $dir/reports/cts.txt
write_db $dir/6_cts.odb

# clock arrival at the partition pins, one corner a session
report_clocks_apart $dir/6_cts.odb placement $dir/reports/cts_clocks

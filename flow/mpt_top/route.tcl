source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/mpt_top/partitions.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
set step $::env(FLOW_ROUTE_STEP)
read_db $::env(FLOW_DIR)/[expr {$step eq "global" ? "6_cts.odb" : "7_groute.odb"}]
source $::env(FLOW_ROOT)/flow/session.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $::env(FLOW_ROOT)/constraints/mpt_top.func.sdc
set_propagated_clock [all_clocks]
partition_hold_margin $::env(FLOW_ROOT)/constraints/mpt_top.func.sdc 10
set dir $::env(FLOW_DIR)

# layers
# The top routes signals on M2 to M7 and leaves M8 and M9 to its supply mesh. Over the
# partitions, whose views block M1 to M6, only M7 is left to it. The clock may use M7 too,
# because the branches to the partition pins run the length of the channels.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Global routing and its repair write 7_groute.odb, from which detailed routing starts in a
# session of its own.
if {$step eq "global"} {
  global_route -congestion_iterations 100 -congestion_report_file $dir/reports/congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_stage $dir/reports/groute_before_repair.txt

  # repair on global-route parasitics
  repair_design
  repair_timing -setup -setup_margin 10 -repair_tns 100
  repair_timing -hold -hold_margin 15 -max_buffer_percent 100
  global_route -start_incremental
  detailed_placement
  mend_hold 15
  detailed_placement
  global_route -end_incremental -congestion_report_file $dir/reports/congestion_repair.rpt
  global_connect
  check_placement -verbose
  check_supplies

  estimate_parasitics -global_routing
  report_stage $dir/reports/groute.txt
  write_db $dir/7_groute.odb

  # clock arrival at the partition pins, one corner a session, on placement estimates
  report_clocks_apart $dir/7_groute.odb placement $dir/reports/groute_clocks
  exit
}

# detailed route
# The kit has no antenna rules, so there is no antenna repair.
file mkdir $dir/reports
detailed_route -output_drc $dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  write_db $dir/7_route-failed.odb
  utl::error FLW 50 "detailed routing left $markers violations, see reports/route_drc.rpt"
}
write_db $dir/7_route.odb

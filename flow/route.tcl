source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
set step $::env(FLOW_ROUTE_STEP)
read_db $::env(FLOW_DIR)/[expr {$step eq "global" ? "6_cts.odb" : "7_groute.odb"}]
source $::env(FLOW_ROOT)/flow/session.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $::env(FLOW_ROOT)/constraints/$::env(FLOW_LEVEL).func.sdc
set_propagated_clock [all_clocks]

# layers
# A partition routes on M1 to M6 and leaves M7 to the level above. M1 carries only the cell
# pins and their access, so global routing starts at M2, and the clock stays on M4 to M6.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# Global routing and its repair write 7_groute.odb, from which detailed routing starts in a
# session of its own.
if {$step eq "global"} {
  global_route -congestion_iterations 100 -congestion_report_file $::env(FLOW_DIR)/reports/congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_stage $::env(FLOW_DIR)/reports/groute_before_repair.txt

  # repair on global-route parasitics
  repair_design
  repair_timing -setup -setup_margin 10 -repair_tns 100
  # Hold is repaired with 15 ps of margin: on the slice, extraction after detailed routing
  # read clk_bank to clk_slot hold paths up to 18 ps worse than global routing did.
  repair_timing -hold -hold_margin 15
  global_route -start_incremental
  detailed_placement
  mend_hold 15
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/reports/congestion_repair.rpt
  global_connect
  check_placement -verbose
  check_supplies

  estimate_parasitics -global_routing
  report_stage $::env(FLOW_DIR)/reports/groute.txt
  write_db $::env(FLOW_DIR)/7_groute.odb
  exit
}

# detailed route
# The kit has no antenna rules, so there is no antenna repair.
file mkdir $::env(FLOW_DIR)/reports
detailed_route -output_drc $::env(FLOW_DIR)/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  write_db $::env(FLOW_DIR)/7_route-failed.odb
  utl::error FLW 50 "detailed routing left $markers violations, see reports/route_drc.rpt"
}
write_db $::env(FLOW_DIR)/7_route.odb

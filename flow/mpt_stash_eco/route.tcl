source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
read_db $::env(FLOW_DIR)/7_groute.odb
source $::env(FLOW_ROOT)/flow/session.tcl
set dir $::env(FLOW_DIR)
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6
file mkdir $dir/reports

# Detailed routing kept the wires of the untouched nets in a first trial and stopped after
# 80 minutes with DRT-1231 on three pins of untouched cells beside new ones (a D and a scan
# input), which those wires left without an access point. Every wire is therefore removed,
# and all nets are routed again inside the guides of the signed-off and the ECO's global
# routing.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "eco: wires of $removed nets removed"

# With the guides of the signed-off routing for the nets that the ECO left and incremental
# global routing for the 10,359 that it touched, the first pass of detailed routing ended
# with 130,495 violations (22,691 in the frozen stash's own routing) after 35 minutes, and
# the run was stopped. Global routing therefore runs again for every net, with the frozen
# stash's own settings, so that the guides of old and new nets are made together.
# The constraints name the clocks, so that their nets stay on M4 to M6 as in the frozen
# stash (without them a first trial found 0 clock nets).
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $::env(FLOW_ROOT)/constraints/mpt_stash.func.sdc
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_iterations 100 -congestion_report_file $dir/reports/route_congestion.rpt -verbose

detailed_route -output_drc $dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  write_db $dir/7_route-failed.odb
  utl::error FLW 70 "ECO routing left $markers violations, see reports/route_drc.rpt"
}
write_db $dir/7_route.odb

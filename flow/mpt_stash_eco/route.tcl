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

detailed_route -output_drc $dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  write_db $dir/7_route-failed.odb
  utl::error FLW 70 "ECO routing left $markers violations, see reports/route_drc.rpt"
}
write_db $dir/7_route.odb

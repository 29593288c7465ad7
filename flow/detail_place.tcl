source $::env(FLOW_ROOT)/flow/libraries.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
read_db $::env(FLOW_DIR)/4_global.odb
source $::env(FLOW_ROOT)/flow/session.tcl
read_constraints $::env(FLOW_ROOT)/constraints/$::env(FLOW_LEVEL).func.sdc

# electrical and setup repair on placement estimates
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

# legalisation
# A buffer that global placement left over a macro can move tens of microns when it is
# legalised, so setup is repaired once more on legal positions.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_supplies
check_constraints

estimate_parasitics -placement
report_placement $::env(FLOW_DIR)/reports/place.txt
write_db $::env(FLOW_DIR)/5_place.odb

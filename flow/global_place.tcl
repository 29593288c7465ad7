source $::env(FLOW_ROOT)/flow/libraries.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
read_db $::env(FLOW_DIR)/3_pdn.odb
source $::env(FLOW_ROOT)/flow/session.tcl
read_constraints $::env(FLOW_ROOT)/constraints/$::env(FLOW_LEVEL).func.sdc
check_supplies
check_macros

# global placement
# Timing-driven, because the bank half-slot paths leave little slack at 833 ps. Routability-
# driven, because the SRAM pin edges and the partition pin strips are the densest places for
# wires while the average cell density is low. A target density of 0.6 keeps logic near
# the pins it serves instead of spreading it over the whole core.
global_placement -timing_driven -routability_driven -density 0.60

# scan chains
source $::env(FLOW_ROOT)/flow/scan_stitch.tcl

global_connect
check_supplies

check_constraints
write_db $::env(FLOW_DIR)/4_global.odb

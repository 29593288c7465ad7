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
# the pins it serves instead of spreading it over the whole core. The stash is the exception:
# at 0.60 its logic packed into three quarters of the core, the clock tree, port and hold
# buffers raised that to about 70% locally, and detailed routing still had 2,053 violations
# after two passes of 75 minutes each. At 0.48 it spreads over nearly all of its core.
set density [dict get {mpt_slice 0.60 mpt_stash 0.48 mpt_top 0.60} $::env(FLOW_LEVEL)]
global_placement -timing_driven -routability_driven -density $density

# scan chains
source $::env(FLOW_ROOT)/flow/scan_stitch.tcl

global_connect
check_supplies

check_constraints
write_db $::env(FLOW_DIR)/4_global.odb

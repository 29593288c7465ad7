source $::env(FLOW_ROOT)/flow/libraries.tcl
read_db $::env(FLOW_DIR)/5_place.odb
source $::env(FLOW_ROOT)/flow/session.tcl
read_sdc $::env(FLOW_ROOT)/constraints/$::env(FLOW_LEVEL).func.sdc

# Placement-stage views for the top's floorplan and placement: an outline with pins and
# blockages, and a timing model from estimated wires and ideal clocks. Figures at the top
# that rest on them are estimates.
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $::env(FLOW_DIR)/abstract.lef
write_timing_model -library_name $::env(FLOW_LEVEL) $::env(FLOW_DIR)/abstract.lib

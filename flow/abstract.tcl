source $::env(FLOW_ROOT)/flow/libraries.tcl
read_db $::env(FLOW_DIR)/5_place.odb
source $::env(FLOW_ROOT)/flow/session.tcl
read_sdc $::env(FLOW_ROOT)/constraints/$::env(FLOW_LEVEL).func.sdc

# Placement-stage views for the top's floorplan and placement: an outline with pins and
# blockages, and a timing model from estimated wires. The model is taken after a trial clock
# tree in this session only, because with ideal clocks the timer still propagates through the
# unbuffered clock nets and gives the model clock tree delays of up to a nanosecond. Figures
# at the top that rest on these views are estimates.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The top delivers the clocks itself, so the source latency that the partition assumes is
# left out of the model.
set_clock_latency -source 0 [all_clocks]
write_abstract_lef -bloat_occupied_layers $::env(FLOW_DIR)/$::env(FLOW_LEVEL).lef
write_timing_model -library_name $::env(FLOW_LEVEL) $::env(FLOW_DIR)/$::env(FLOW_LEVEL).lib

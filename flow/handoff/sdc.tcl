source $::env(FLOW_ROOT)/flow/handoff/libraries.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
set cell $::env(HANDOFF_CELL)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
set mode $::env(HANDOFF_MODE)

# Both sign-off corners in one session, so that a port budget's reference register is the one
# nearest the mean arrival at both, and one SDC serves either corner.
set corners {ss ff}
handoff_libraries $corners
read_db $::env(HANDOFF_SOURCE)/final.odb
foreach corner $corners {
  read_spef -corner $corner $out/${cell}_$corner.spef
}

# the committed SDC, read as sign-off reads it after the tree
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/$cell.$mode.sdc

# figures that the read-back must reproduce from the netlist
file mkdir $work
handoff_endpoints $work/$cell.$mode.expect $corners
set faults [open $work/$cell.$mode.expect.setup w]
puts $faults [handoff_setup_faults]
close $faults

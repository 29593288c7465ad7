set corner $::env(CLOCK_CORNER)
source $::env(FLOW_ROOT)/flow/mpt_top/one_corner.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl

read_db $::env(CLOCK_DB)
source $::env(FLOW_ROOT)/flow/session.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_ROOT)/constraints/mpt_top.func.sdc
set_propagated_clock [all_clocks]
if {$::env(CLOCK_SPEF) eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(CLOCK_SPEF)
}
report_partition_clocks $::env(CLOCK_REPORT) $corner

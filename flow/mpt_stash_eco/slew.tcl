# The stash's slew round (flow/mpt_stash/slew_round.tcl) for the ECO, with detailed routing's
# retry on DRT-1231 (route_retry.tcl); the frozen stash runs the round without it.
source $::env(FLOW_ROOT)/flow/mpt_stash_eco/route_retry.tcl
source $::env(FLOW_ROOT)/flow/mpt_stash/slew_round.tcl

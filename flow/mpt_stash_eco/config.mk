# the patched stash, synthesized exactly as the signed-off one, under a name of its own
export MPT_STASH_RTL = $(MPT_STASH_ECO_RTL)
include $(MPT_ROOT)/flow/mpt_stash/config.mk
export DESIGN_NICKNAME = mpt_stash_eco
# The same-slot stages (one module for each instance after elaboration) stay modules of their own through mapping, so that the rest of the stash
# is mapped as in the signed-off synthesis and the patch holds the stage alone (see compare.tcl)
export SYNTH_KEEP_MODULES = stash_same_slot$$mpt_stash.u_same_rd0 stash_same_slot$$mpt_stash.u_same_rd1

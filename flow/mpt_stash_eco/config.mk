# the patched stash, synthesized exactly as the signed-off one, under a name of its own
export MPT_STASH_RTL = $(MPT_STASH_ECO_RTL)
include $(MPT_ROOT)/flow/mpt_stash/config.mk
export DESIGN_NICKNAME = mpt_stash_eco

export DESIGN_NAME = mpt_stash
include $(MPT_ROOT)/flow/orfs.mk

export VERILOG_FILES = $(MPT_STASH_RTL)
export SDC_FILE = $(MPT_ROOT)/constraints/mpt_stash.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1666

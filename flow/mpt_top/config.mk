export DESIGN_NAME = mpt_top
include $(MPT_ROOT)/flow/orfs.mk

# partitions are hardened on their own and kept as black boxes here
export VERILOG_FILES = $(MPT_TOP_RTL)
export SYNTH_BLACKBOXES = mpt_stash mpt_slice
export SDC_FILE = $(MPT_ROOT)/constraints/mpt_top.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 833

# The frontend reads the partitions' sources too, and the slice names the SRAM.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SYNTH_SCRIPT = $(MPT_ROOT)/flow/mpt_top/synth.tcl

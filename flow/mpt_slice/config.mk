export DESIGN_NAME = mpt_slice
include $(MPT_ROOT)/flow/orfs.mk

export VERILOG_FILES = $(MPT_SLICE_RTL)
export SDC_FILE = $(MPT_ROOT)/constraints/mpt_slice.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 833

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

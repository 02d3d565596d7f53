BANK_GROUP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(BANK_GROUP_ROOT)/flow/bank_group/sources.mk

# DESIGN
export DESIGN_NAME = wbx_bank_group
export DESIGN_NICKNAME = bank_group
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(BANK_GROUP_ROOT)/,$(BANK_GROUP_SOURCES))
export SDC_FILE = $(BANK_GROUP_ROOT)/sdc/wbx_bank_group.sdc
export SIGNOFF_MODE = flow

# REGISTER FILE MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# SYNTHESIS
# Slow corner, so that ABC maps for the corner that sets the clock
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1111

# The stock full and half adder map gives slow carry chains on this kit
export ADDER_MAP_FILE =

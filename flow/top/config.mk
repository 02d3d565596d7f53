TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

# DESIGN
export DESIGN_NAME = squilla_wbx
export DESIGN_NICKNAME = top
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
# The release's RTL with the ECO patches applied (make sources)
export VERILOG_FILES = $(sort $(wildcard $(TOP_ROOT)/build/sources/src/rtl/*.sv))
export SDC_FILE = $(TOP_ROOT)/sdc/squilla_wbx.sdc
export SIGNOFF_MODE = flow

# The bank group is hardened on its own and enters the top as a macro
export SYNTH_BLACKBOXES = wbx_bank_group
export SYNTH_CANONICALIZE_TCL = $(TOP_ROOT)/flow/top/synth_canonicalize.tcl

# FP REGISTER FILE MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The front end elaborates the bank group to check it, so its register file needs a view too
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# SYNTHESIS
# Slow corner, so that ABC maps for the corner that sets the clock
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Low-Vt flops and clock buffers, with regular and super-low Vt logic where the spine needs speed
export ASAP7_USE_VT = LVT RVT SLVT

# The stock full and half adder map gives slow carry chains on this kit
export ADDER_MAP_FILE =

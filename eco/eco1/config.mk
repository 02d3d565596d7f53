# ECO 1 SYNTHESIS
# The release's top synthesis, settings and all, on the patched copy of the RTL
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/top/config.mk

export DESIGN_NICKNAME = top_eco1
export VERILOG_FILES = $(sort $(wildcard $(TOP_ROOT)/build/eco1/src/rtl/*.sv))

# TOP LEVEL
TOP_BUILD := build/top
TOP_THREADS := 4
TOP_RTL := $(sort $(wildcard rtl/*.sv))
TOP_SDC := sdc/squilla_wbx.sdc
TOP_VIEWS := $(TOP_BUILD)/views

TOP_ORFS_WORK := $(CURDIR)/$(TOP_BUILD)/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS_WORK)/results/asap7/top/base
TOP_ORFS_REPORTS := $(TOP_ORFS_WORK)/reports/asap7/top/base

# The platform sets its own list, so ours goes on the command line
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  WORK_HOME=$(TOP_ORFS_WORK) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_ENV = FLOW_HOME=$(FLOW_HOME) TOP_BUILD=$(TOP_BUILD) TOP_VIEWS=$(TOP_VIEWS) TOP_SDC=$(TOP_SDC) \
  TOP_NETLIST=$(TOP_BUILD)/synth.v SIGNOFF_MODE=flow QT_QPA_PLATFORM=offscreen

top_openroad = mkdir -p $(TOP_BUILD)/logs && $(TOP_ENV) openroad -no_init -no_splash -threads $(TOP_THREADS) \
  -log $(TOP_BUILD)/logs/$(1).log $(2) flow/top/$(1).tcl

.PHONY: top-synth top-views top-floorplan top-place

# SYNTHESIS
top-synth: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.v: $(TOP_RTL) flow/top/config.mk flow/top/synth_canonicalize.tcl
	mkdir -p $(TOP_BUILD)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) do-yosys-canonicalize
	$(TOP_ORFS) do-yosys
	cp $(TOP_ORFS_REPORTS)/synth_stat.txt $(TOP_BUILD)/synth_stat.txt
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@

# BANK GROUP VIEWS
# Taken from the bank group's latest database before routing: with its clock tree, else placed and
# stitched, else placed, else its floorplan. The path is absolute so that this file only reads the
# database and never rebuilds it with the bank group's own rules.
TOP_BANK_GROUP_STAGES := 4_cts 3_stitch 3_place 2_scan 2_floorplan
TOP_BANK_GROUP_ODB ?= $(firstword $(wildcard $(foreach stage,$(TOP_BANK_GROUP_STAGES),$(CURDIR)/build/bank_group/$(stage).odb)))
TOP_BANK_GROUP_SDC := $(CURDIR)/sdc/wbx_bank_group.sdc
TOP_VIEW_ENV = FLOW_HOME=$(FLOW_HOME) BANK_GROUP_ODB=$(TOP_BANK_GROUP_ODB) BANK_GROUP_SDC=$(TOP_BANK_GROUP_SDC)

top-views: $(TOP_VIEWS)/wbx_bank_group.lef $(foreach corner,slow typical fast,$(TOP_VIEWS)/wbx_bank_group_$(corner).lib)

$(TOP_VIEWS)/wbx_bank_group.lef: $(TOP_BANK_GROUP_ODB) flow/top/abstract.tcl
	mkdir -p $(TOP_VIEWS) $(TOP_BUILD)/logs
	$(TOP_VIEW_ENV) VIEW_FILE=$@ openroad -no_init -no_splash -exit -threads $(TOP_THREADS) \
	  -log $(TOP_BUILD)/logs/abstract.log flow/top/abstract.tcl

# One corner a session, each with the bank group's mean clock insertion delay beside it
$(TOP_VIEWS)/wbx_bank_group_%.lib: $(TOP_BANK_GROUP_ODB) $(TOP_BANK_GROUP_SDC) flow/top/timing_view.tcl
	mkdir -p $(TOP_VIEWS) $(TOP_BUILD)/logs
	$(TOP_VIEW_ENV) VIEW=$* VIEW_FILE=$@ openroad -no_init -no_splash -exit -threads $(TOP_THREADS) \
	  -log $(TOP_BUILD)/logs/timing_view_$*.log flow/top/timing_view.tcl

TOP_VIEW_FILES := $(TOP_VIEWS)/wbx_bank_group.lef $(TOP_VIEWS)/wbx_bank_group_slow.lib $(TOP_VIEWS)/wbx_bank_group_fast.lib

# FLOORPLAN AND POWER GRID
top-floorplan: $(TOP_BUILD)/2_2_grid.odb

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_VIEWS)/wbx_bank_group.lef flow/top/floorplan.tcl flow/top/load.tcl
	$(call top_openroad,floorplan,-exit)

$(TOP_BUILD)/2_2_grid.odb: $(TOP_BUILD)/2_1_floorplan.odb flow/top/grid.tcl flow/top/load.tcl
	$(call top_openroad,grid,-exit)

# PLACEMENT
# The typical view serves only sign-off, so it is kept current without holding up placement
top-place: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.png $(TOP_VIEWS)/wbx_bank_group_typical.lib

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_2_grid.odb $(TOP_VIEW_FILES) $(TOP_SDC) flow/top/place.tcl flow/top/load.tcl
	$(call top_openroad,place,-exit)

$(TOP_BUILD)/3_place.png: $(TOP_BUILD)/3_place.odb flow/top/image.tcl
	$(call top_openroad,image,-gui)

include flow/bank_group/sources.mk

FLOW_HOME ?= /opt/orfs/flow
BANK_GROUP_FLOW := flow/bank_group
BANK_GROUP_BUILD := build/bank_group
BANK_GROUP_SDC := sdc/wbx_bank_group.sdc
BANK_GROUP_ORFS_RESULTS := $(BANK_GROUP_BUILD)/results/asap7/bank_group/base
BANK_GROUP_ORFS_REPORTS := $(BANK_GROUP_BUILD)/reports/asap7/bank_group/base

# Vt flavours for synthesis and the OpenROAD stages alike
BANK_GROUP_VT := RVT

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line. DFFHQx4 has no
# scan twin, so flops map to DFFHQN, which becomes SDFH.
BANK_GROUP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

BANK_GROUP_ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BANK_GROUP_FLOW)/config.mk \
  WORK_HOME=$(BANK_GROUP_BUILD) \
  NUM_CORES=4 \
  ASAP7_USE_VT="$(BANK_GROUP_VT)" \
  DONT_USE_CELLS="$(BANK_GROUP_DONT_USE)"

BANK_GROUP_OPENROAD := env \
  FLOW_HOME=$(FLOW_HOME) \
  BANK_GROUP_BUILD=$(BANK_GROUP_BUILD) \
  BANK_GROUP_SDC=$(BANK_GROUP_SDC) \
  ASAP7_USE_VT="$(BANK_GROUP_VT)" \
  QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -threads 4 -exit

.PHONY: bg-synth bg-floorplan bg-scan bg-place bg-check

bg-synth: $(BANK_GROUP_BUILD)/synth.v
bg-floorplan: $(BANK_GROUP_BUILD)/2_floorplan.odb
bg-scan: $(BANK_GROUP_BUILD)/2_scan.odb
bg-place: $(BANK_GROUP_BUILD)/3_place.odb

# SYNTHESIS
# ORFS tracks the RTL and SDC but not its configuration, so a rerun starts from a clean synthesis
$(BANK_GROUP_BUILD)/synth.v: $(BANK_GROUP_SOURCES) $(BANK_GROUP_SDC) $(BANK_GROUP_FLOW)/config.mk \
    $(BANK_GROUP_FLOW)/sources.mk $(BANK_GROUP_FLOW)/rules.mk
	mkdir -p $(BANK_GROUP_BUILD)/reports
	$(BANK_GROUP_ORFS) clean_synth
	$(BANK_GROUP_ORFS) synth
	cp $(BANK_GROUP_ORFS_RESULTS)/1_2_yosys.v $@.tmp
	cp $(BANK_GROUP_ORFS_REPORTS)/synth_stat.txt $(BANK_GROUP_BUILD)/reports/synth_stat.txt
	mv $@.tmp $@

# FLOORPLAN
$(BANK_GROUP_BUILD)/2_floorplan.odb: $(BANK_GROUP_BUILD)/synth.v $(BANK_GROUP_FLOW)/floorplan.tcl \
    $(BANK_GROUP_FLOW)/libraries.tcl
	mkdir -p $(BANK_GROUP_BUILD)/logs
	$(BANK_GROUP_OPENROAD) -log $(BANK_GROUP_BUILD)/logs/2_floorplan.log $(BANK_GROUP_FLOW)/floorplan.tcl

# SCAN FLOPS
$(BANK_GROUP_BUILD)/2_scan.odb: $(BANK_GROUP_BUILD)/2_floorplan.odb $(BANK_GROUP_FLOW)/scan_swap.tcl
	$(BANK_GROUP_OPENROAD) -log $(BANK_GROUP_BUILD)/logs/2_scan.log $(BANK_GROUP_FLOW)/scan_swap.tcl

# PLACEMENT
$(BANK_GROUP_BUILD)/3_place.odb: $(BANK_GROUP_BUILD)/2_scan.odb $(BANK_GROUP_FLOW)/place.tcl $(BANK_GROUP_SDC)
	$(BANK_GROUP_OPENROAD) -log $(BANK_GROUP_BUILD)/logs/3_place.log $(BANK_GROUP_FLOW)/place.tcl

# FLOORPLAN AND SCAN CHECK
bg-check: $(BANK_GROUP_BUILD)/3_place.odb scripts/check_floorplan.tcl
	env CHECK_DATABASE=$(BANK_GROUP_BUILD)/3_place.odb \
	  CHECK_SYNTHESIS_REPORT=$(BANK_GROUP_BUILD)/reports/synth_stat.txt \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl

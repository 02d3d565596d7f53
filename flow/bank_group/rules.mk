include flow/bank_group/sources.mk

FLOW_HOME ?= /opt/orfs/flow
BANK_GROUP_FLOW := flow/bank_group
BANK_GROUP_BUILD := build/bank_group
BANK_GROUP_SDC := sdc/wbx_bank_group.sdc
BANK_GROUP_ORFS_RESULTS := $(BANK_GROUP_BUILD)/results/asap7/bank_group/base
BANK_GROUP_ORFS_REPORTS := $(BANK_GROUP_BUILD)/reports/asap7/bank_group/base
BANK_GROUP_VIEWS := $(BANK_GROUP_BUILD)/views
BANK_GROUP_PLATFORM := $(FLOW_HOME)/platforms/asap7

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

# R20 and R21 ran every stage on 8 threads
BANK_GROUP_THREADS ?= 8
BANK_GROUP_ROUTE_THREADS ?= $(BANK_GROUP_THREADS)

BANK_GROUP_ENV := env \
  FLOW_HOME=$(FLOW_HOME) \
  BANK_GROUP_BUILD=$(BANK_GROUP_BUILD) \
  BANK_GROUP_SDC=$(BANK_GROUP_SDC) \
  ASAP7_USE_VT="$(BANK_GROUP_VT)" \
  QT_QPA_PLATFORM=offscreen

BANK_GROUP_OPENROAD := $(BANK_GROUP_ENV) openroad -no_init -no_splash -threads $(BANK_GROUP_THREADS) -exit

.PHONY: bg-synth bg-floorplan bg-scan bg-place bg-check bg-stitch bg-cts bg-grt bg-route bg-eco bg-gds bg-views bg-image

bg-synth: $(BANK_GROUP_BUILD)/synth.v
bg-floorplan: $(BANK_GROUP_BUILD)/2_floorplan.odb
bg-scan: $(BANK_GROUP_BUILD)/2_scan.odb
bg-place: $(BANK_GROUP_BUILD)/3_place.odb
bg-stitch: $(BANK_GROUP_BUILD)/3_stitch.odb
bg-cts: $(BANK_GROUP_BUILD)/4_cts.odb
bg-grt: $(BANK_GROUP_BUILD)/5_1_global_route.odb
bg-route: $(BANK_GROUP_BUILD)/5_route.odb
bg-eco: $(BANK_GROUP_BUILD)/final.odb
bg-gds: $(BANK_GROUP_BUILD)/final.gds
bg-views: $(BANK_GROUP_VIEWS)/wbx_bank_group.lef \
  $(foreach corner,slow typical fast,$(BANK_GROUP_VIEWS)/wbx_bank_group_$(corner).lib)
bg-image: $(BANK_GROUP_BUILD)/final.png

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
$(BANK_GROUP_BUILD)/2_scan.odb: $(BANK_GROUP_BUILD)/2_floorplan.odb $(BANK_GROUP_FLOW)/scan_swap.tcl $(BANK_GROUP_FLOW)/libraries.tcl
	$(BANK_GROUP_OPENROAD) -log $(BANK_GROUP_BUILD)/logs/2_scan.log $(BANK_GROUP_FLOW)/scan_swap.tcl

# PLACEMENT
$(BANK_GROUP_BUILD)/3_place.odb: $(BANK_GROUP_BUILD)/2_scan.odb $(BANK_GROUP_FLOW)/place.tcl $(BANK_GROUP_SDC) $(BANK_GROUP_FLOW)/libraries.tcl
	$(BANK_GROUP_OPENROAD) -log $(BANK_GROUP_BUILD)/logs/3_place.log $(BANK_GROUP_FLOW)/place.tcl

# FLOORPLAN AND SCAN CHECK
# The abstract is written from the placed block, whose outline, pins and bands are the final ones
bg-check: $(BANK_GROUP_BUILD)/3_place.odb scripts/check_floorplan.tcl $(BANK_GROUP_FLOW)/abstract.tcl
	$(BANK_GROUP_ENV) BANK_GROUP_ODB=$(BANK_GROUP_BUILD)/3_place.odb VIEW_FILE=$(BANK_GROUP_BUILD)/reports/3_place_abstract.lef \
	  openroad -no_init -no_splash -threads 4 -exit -log $(BANK_GROUP_BUILD)/logs/3_place_abstract.log \
	  $(BANK_GROUP_FLOW)/abstract.tcl
	env CHECK_DATABASE=$(BANK_GROUP_BUILD)/3_place.odb \
	  CHECK_SYNTHESIS_REPORT=$(BANK_GROUP_BUILD)/reports/synth_stat.txt \
	  CHECK_ABSTRACT=$(BANK_GROUP_BUILD)/reports/3_place_abstract.lef \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl

# SCAN STITCHING
$(BANK_GROUP_BUILD)/3_stitch.odb: $(BANK_GROUP_BUILD)/3_place.odb $(BANK_GROUP_FLOW)/stitch.tcl $(BANK_GROUP_SDC) $(BANK_GROUP_FLOW)/libraries.tcl
	$(BANK_GROUP_OPENROAD) -log $(BANK_GROUP_BUILD)/logs/3_stitch.log $(BANK_GROUP_FLOW)/stitch.tcl

# CLOCK TREE
$(BANK_GROUP_BUILD)/4_cts.odb: $(BANK_GROUP_BUILD)/3_stitch.odb $(BANK_GROUP_FLOW)/cts.tcl $(BANK_GROUP_SDC) $(BANK_GROUP_FLOW)/libraries.tcl
	$(BANK_GROUP_OPENROAD) -log $(BANK_GROUP_BUILD)/logs/4_cts.log $(BANK_GROUP_FLOW)/cts.tcl

# ROUTING
$(BANK_GROUP_BUILD)/5_1_global_route.odb: $(BANK_GROUP_BUILD)/4_cts.odb $(BANK_GROUP_FLOW)/global_route.tcl $(BANK_GROUP_SDC) $(BANK_GROUP_FLOW)/libraries.tcl
	$(BANK_GROUP_OPENROAD) -log $(BANK_GROUP_BUILD)/logs/5_1_global_route.log $(BANK_GROUP_FLOW)/global_route.tcl

$(BANK_GROUP_BUILD)/5_route.odb: $(BANK_GROUP_BUILD)/5_1_global_route.odb $(BANK_GROUP_FLOW)/route.tcl $(BANK_GROUP_SDC) $(BANK_GROUP_FLOW)/libraries.tcl \
    $(BANK_GROUP_FLOW)/bands.tcl
	$(BANK_GROUP_ENV) openroad -no_init -no_splash -threads $(BANK_GROUP_ROUTE_THREADS) -exit \
	  -log $(BANK_GROUP_BUILD)/logs/5_route.log $(BANK_GROUP_FLOW)/route.tcl

# ECO
# The last timing repair runs on the routed database and routes only what it changed. Its routing
# does not converge yet, so the repair is off unless BANK_GROUP_ECO_REPAIR=1.
BANK_GROUP_ECO_REPAIR ?= 0
$(BANK_GROUP_BUILD)/final.odb: $(BANK_GROUP_BUILD)/5_route.odb $(BANK_GROUP_FLOW)/eco.tcl $(BANK_GROUP_SDC) $(BANK_GROUP_FLOW)/libraries.tcl $(BANK_GROUP_FLOW)/bands.tcl
	$(BANK_GROUP_ENV) BANK_GROUP_ECO_REPAIR=$(BANK_GROUP_ECO_REPAIR) \
	  openroad -no_init -no_splash -threads $(BANK_GROUP_ROUTE_THREADS) -exit \
	  -log $(BANK_GROUP_BUILD)/logs/6_eco.log $(BANK_GROUP_FLOW)/eco.tcl

$(BANK_GROUP_BUILD)/final.def: $(BANK_GROUP_BUILD)/final.odb

# GDS
# KLayout finds the LEFs of its technology file relative to the DEF's folder
$(BANK_GROUP_BUILD)/final.gds: $(BANK_GROUP_BUILD)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(BANK_GROUP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(BANK_GROUP_BUILD)/klayout.lyt \
	  --lef-files $(BANK_GROUP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(BANK_GROUP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    $(BANK_GROUP_PLATFORM)/lef/fakeregfile_64x64.lef \
	  --reference-dir $(BANK_GROUP_BUILD)
	env GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	  -rd design_name=wbx_bank_group \
	  -rd in_def=$(BANK_GROUP_BUILD)/final.def \
	  -rd in_files=$(BANK_GROUP_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds \
	  -rd seal_file= \
	  -rd out_file=$(BANK_GROUP_BUILD)/final.tmp.gds \
	  -rd tech_file=$(BANK_GROUP_BUILD)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BANK_GROUP_BUILD)/logs/6_gds.log
	! grep -q ERROR $(BANK_GROUP_BUILD)/logs/6_gds.log
	mv $(BANK_GROUP_BUILD)/final.tmp.gds $@

# VIEWS FOR THE TOP
$(BANK_GROUP_VIEWS)/wbx_bank_group.lef: $(BANK_GROUP_BUILD)/final.odb $(BANK_GROUP_FLOW)/abstract.tcl
	mkdir -p $(BANK_GROUP_VIEWS)
	$(BANK_GROUP_ENV) BANK_GROUP_ODB=$(BANK_GROUP_BUILD)/final.odb VIEW_FILE=$@ \
	  openroad -no_init -no_splash -threads $(BANK_GROUP_THREADS) -exit \
	  -log $(BANK_GROUP_BUILD)/logs/6_view_lef.log $(BANK_GROUP_FLOW)/abstract.tcl

$(BANK_GROUP_VIEWS)/wbx_bank_group_%.lib: $(BANK_GROUP_BUILD)/final.odb $(BANK_GROUP_FLOW)/views.tcl $(BANK_GROUP_SDC)
	$(BANK_GROUP_ENV) BANK_GROUP_VIEW=$* openroad -no_init -no_splash -threads $(BANK_GROUP_THREADS) -exit \
	  -log $(BANK_GROUP_BUILD)/logs/6_view_$*.log $(BANK_GROUP_FLOW)/views.tcl

# PICTURE
$(BANK_GROUP_BUILD)/final.png: $(BANK_GROUP_BUILD)/final.odb $(BANK_GROUP_FLOW)/image.tcl
	$(BANK_GROUP_OPENROAD) -log $(BANK_GROUP_BUILD)/logs/6_image.log $(BANK_GROUP_FLOW)/image.tcl

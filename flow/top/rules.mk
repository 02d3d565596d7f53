# TOP LEVEL
TOP_BUILD := build/top
TOP_THREADS := 6
# Detailed routing and the ECO take most of the run and use more threads
TOP_ROUTE_THREADS := 12
# The patched copy of eco/sources.mk, whose files change date only with their content
TOP_RTL := $(SOURCES_RTL)
TOP_SDC := sdc/squilla_wbx.sdc
TOP_VIEWS := $(TOP_BUILD)/views

TOP_ORFS_WORK := $(CURDIR)/$(TOP_BUILD)/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS_WORK)/results/asap7/top/base
TOP_ORFS_REPORTS := $(TOP_ORFS_WORK)/reports/asap7/top/base

# The platform sets its own list, so ours goes on the command line
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  WORK_HOME=$(TOP_ORFS_WORK) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_ENV = FLOW_HOME=$(FLOW_HOME) TOP_ECO_REPAIR=$(TOP_ECO_REPAIR) TOP_ECO_BUFFERS=$(TOP_ECO_BUFFERS) TOP_BUILD=$(TOP_BUILD) TOP_VIEWS=$(TOP_VIEWS) TOP_SDC=$(TOP_SDC) \
  TOP_NETLIST=$(TOP_BUILD)/synth.v SIGNOFF_MODE=flow QT_QPA_PLATFORM=offscreen

top_openroad = mkdir -p $(TOP_BUILD)/logs && $(TOP_ENV) openroad -no_init -no_splash -threads $(or $(3),$(TOP_THREADS)) \
  -log $(TOP_BUILD)/logs/$(1).log $(2) flow/top/$(1).tcl

.PHONY: top-synth top-views top-floorplan top-scan top-place top-stitch top-cts top-grt top-route top-eco top-gds top-image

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
# Taken from the bank group's final database, else its latest one before routing: with its clock
# tree, else placed and stitched, else placed, else its floorplan. The path is absolute so that
# this file only reads the database and never rebuilds it with the bank group's own rules.
TOP_BANK_GROUP_STAGES := final 4_cts 3_stitch 3_place 2_scan 2_floorplan
TOP_BANK_GROUP_ODB ?= $(firstword $(wildcard $(foreach stage,$(TOP_BANK_GROUP_STAGES),$(CURDIR)/build/bank_group/$(stage).odb)))
TOP_BANK_GROUP_SDC := $(CURDIR)/sdc/wbx_bank_group.sdc
TOP_VIEW_ENV = FLOW_HOME=$(FLOW_HOME) BANK_GROUP_ODB=$(TOP_BANK_GROUP_ODB) BANK_GROUP_SDC=$(TOP_BANK_GROUP_SDC)

top-views: $(TOP_VIEWS)/wbx_bank_group.lef $(foreach corner,slow typical fast,$(TOP_VIEWS)/wbx_bank_group_$(corner).lib)

# Every stage of the bank group has the same outline, pins and bands, so the LEF is replaced only
# when it changed, and a new stage of the bank group leaves the floorplan as it is
$(TOP_VIEWS)/wbx_bank_group.lef: $(TOP_BANK_GROUP_ODB) flow/bank_group/abstract.tcl
	mkdir -p $(TOP_VIEWS) $(TOP_BUILD)/logs
	$(TOP_VIEW_ENV) VIEW_FILE=$@.new openroad -no_init -no_splash -exit -threads $(TOP_THREADS) \
	  -log $(TOP_BUILD)/logs/abstract.log flow/bank_group/abstract.tcl
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# One corner a session, each with the bank group's mean clock insertion delay and its parasitics
# beside it. The three files are written in a folder of their own and moved in together, the
# Liberty last, so that a stopped session leaves no view that a later start takes as current.
$(TOP_VIEWS)/wbx_bank_group_%.lib: $(TOP_BANK_GROUP_ODB) $(TOP_BANK_GROUP_SDC) flow/top/timing_view.tcl
	mkdir -p $(TOP_VIEWS) $(TOP_BUILD)/logs
	rm -rf $(TOP_VIEWS)/.new_$*
	mkdir -p $(TOP_VIEWS)/.new_$*
	$(TOP_VIEW_ENV) VIEW=$* VIEW_FILE=$(TOP_VIEWS)/.new_$*/wbx_bank_group_$*.lib \
	  openroad -no_init -no_splash -exit -threads $(TOP_THREADS) \
	  -log $(TOP_BUILD)/logs/timing_view_$*.log flow/top/timing_view.tcl
	for suffix in spef insertion lib; do \
	  mv $(TOP_VIEWS)/.new_$*/wbx_bank_group_$*.$$suffix $(TOP_VIEWS)/wbx_bank_group_$*.$$suffix || exit 1; \
	done
	rm -rf $(TOP_VIEWS)/.new_$*

$(TOP_VIEWS)/wbx_bank_group_%.insertion: $(TOP_VIEWS)/wbx_bank_group_%.lib ;

# Every stage that times the design reads the views and the insertion delays beside them, and each
# is a prerequisite of such a stage, so that a new view starts the top again from its placement
TOP_VIEW_FILES := $(TOP_VIEWS)/wbx_bank_group.lef \
  $(foreach corner,slow fast,$(TOP_VIEWS)/wbx_bank_group_$(corner).lib $(TOP_VIEWS)/wbx_bank_group_$(corner).insertion)

# FLOORPLAN AND POWER GRID
top-floorplan: $(TOP_BUILD)/2_2_grid.odb

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_VIEWS)/wbx_bank_group.lef flow/top/floorplan.tcl flow/top/load.tcl
	$(call top_openroad,floorplan,-exit)

$(TOP_BUILD)/2_2_grid.odb: $(TOP_BUILD)/2_1_floorplan.odb flow/top/grid.tcl flow/top/load.tcl
	$(call top_openroad,grid,-exit)

# SCAN FLOPS
top-scan: $(TOP_BUILD)/2_3_scan.odb

$(TOP_BUILD)/2_3_scan.odb: $(TOP_BUILD)/2_2_grid.odb flow/top/scan_swap.tcl flow/top/load.tcl
	$(call top_openroad,scan_swap,-exit)

# PLACEMENT
# The typical view serves only sign-off, so it is kept current without holding up placement
top-place: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.png $(TOP_VIEWS)/wbx_bank_group_typical.lib

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_3_scan.odb $(TOP_VIEW_FILES) $(TOP_SDC) flow/top/place.tcl flow/top/load.tcl
	$(call top_openroad,place,-exit)

$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.odb flow/top/image.tcl
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) TOP_IMAGE_STAGE=$* timeout 600 openroad -no_init -no_splash -threads $(TOP_THREADS) \
	  -log $(TOP_BUILD)/logs/image_$*.log -gui flow/top/image.tcl

# SCAN STITCHING
top-stitch: $(TOP_BUILD)/3_stitch.odb

$(TOP_BUILD)/3_stitch.odb: $(TOP_BUILD)/3_place.odb $(TOP_VIEW_FILES) $(TOP_SDC) flow/top/stitch.tcl flow/top/load.tcl
	$(call top_openroad,stitch,-exit)

$(TOP_BUILD)/scan_chains.txt: $(TOP_BUILD)/3_stitch.odb

# CLOCK TREES
top-cts: $(TOP_BUILD)/4_cts.odb

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_stitch.odb $(TOP_VIEW_FILES) $(TOP_SDC) flow/top/cts.tcl flow/top/load.tcl
	$(call top_openroad,cts,-exit)

# ROUTING
top-grt: $(TOP_BUILD)/5_1_global_route.odb
top-route: $(TOP_BUILD)/5_route.odb

$(TOP_BUILD)/5_1_global_route.odb: $(TOP_BUILD)/4_cts.odb $(TOP_VIEW_FILES) $(TOP_SDC) flow/top/global_route.tcl \
    flow/top/band_capacity.tcl flow/top/load.tcl
	$(call top_openroad,global_route,-exit)

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/5_1_global_route.odb $(TOP_VIEW_FILES) $(TOP_SDC) flow/top/route.tcl \
    flow/top/fill.tcl flow/top/load.tcl
	$(call top_openroad,route,-exit,$(TOP_ROUTE_THREADS))

# ECO
# The last repair runs on the routed database from its extracted parasitics and routes only the
# nets that it changed. Threshold swaps come first and keep every wire; delay buffers, which need
# a detailed route, come only with TOP_ECO_BUFFERS=1. TOP_ECO_REPAIR=0 keeps the routed database
# as it is.
top-eco: $(TOP_BUILD)/final.odb

TOP_ECO_REPAIR ?= 1
TOP_ECO_BUFFERS ?= 1
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/5_route.odb $(TOP_VIEW_FILES) flow/top/eco.tcl flow/top/fill.tcl \
    flow/top/load.tcl $(TOP_SDC)
	$(call top_openroad,eco,-exit,$(TOP_ROUTE_THREADS))

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v: $(TOP_BUILD)/final.odb

# GDS
# The bank group's own GDS goes in where it exists; without it the four instances stay empty
# outlines. KLayout finds the LEFs of its technology file relative to the DEF's folder, and takes
# the output format from the file's extension.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LIBRARY_GDS := $(foreach flavor,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
TOP_GROUP_GDS := $(wildcard $(CURDIR)/build/bank_group/final.gds)
TOP_GDS_EMPTY := $(if $(TOP_GROUP_GDS),fake.*,fake.*|wbx_bank_group)

# The typical view serves the top's sign-off run and the hand-off views, which follow the GDS
top-gds: $(TOP_BUILD)/final.gds $(TOP_VIEWS)/wbx_bank_group_typical.lib

# The bank group's GDS carries its own copies of the library cells, which KLayout would add to the
# library's and so draw every shape twice, so a copy of it goes in with those cells emptied.
# KLayout joins a wire's very short end segment into the path and ends the wire short of the
# database's metal, which it reports as a joined path: the rule fails on that.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_GROUP_GDS) flow/top/strip_library_cells.py
	mkdir -p $(TOP_BUILD)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt \
	  --lef-files $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(foreach flavor,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	    $(TOP_PLATFORM)/lef/fakeregfile_128x64.lef \
	    $(CURDIR)/$(TOP_VIEWS)/wbx_bank_group.lef \
	  --reference-dir $(TOP_BUILD)
	$(if $(TOP_GROUP_GDS),klayout -zz -rd library_files="$(TOP_LIBRARY_GDS)" -rd block_file=$(TOP_GROUP_GDS) \
	  -rd out_file=$(TOP_BUILD)/wbx_bank_group.gds -r flow/top/strip_library_cells.py)
	env GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' klayout -zz \
	  -rd design_name=squilla_wbx \
	  -rd in_def=$(TOP_BUILD)/final.def \
	  -rd in_files="$(TOP_LIBRARY_GDS) $(if $(TOP_GROUP_GDS),$(TOP_BUILD)/wbx_bank_group.gds)" \
	  -rd seal_file= \
	  -rd out_file=$(TOP_BUILD)/final.tmp.gds \
	  -rd tech_file=$(TOP_BUILD)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_BUILD)/logs/gds.log
	! grep -q ERROR $(TOP_BUILD)/logs/gds.log
	! grep -q 'Joining path' $(TOP_BUILD)/logs/gds.log
	mv $(TOP_BUILD)/final.tmp.gds $@

# PICTURE
top-image: $(TOP_BUILD)/final.png

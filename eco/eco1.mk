# ECO 1: COUNTER CLEAR
# Not included by the Makefile: these rules laid out ECO 1 on release 1.1's routed top for release
# 1.2, and run as they stand only at that release's commit. Later tops are laid out from the
# patched sources of eco/sources.mk.
# The release's RTL, bench and design description stay as they are. The patches of eco/eco1/ go
# onto a copy in build/eco1/src, and the ECO's configuration reads that copy through
# build/eco1/design.json.
ECO1_BUILD := build/eco1
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPY := $(ECO1_BUILD)/src/.patched

.PHONY: eco1-sources eco1-bench

eco1-sources: $(ECO1_COPY)

$(ECO1_COPY): $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/unit/*.sv) design.json scripts/eco_design.py eco/eco1.mk
	rm -rf $(ECO1_BUILD)/src
	mkdir -p $(ECO1_BUILD)/src
	cp -r rtl tb design.json $(ECO1_BUILD)/src/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO1_BUILD)/src < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(ECO1_BUILD)/src/design.json $(ECO1_BUILD)/src $(ECO1_BUILD)/design.json
	touch $@

eco1-bench: $(ECO1_COPY)
	$(SIGNOFF) run signoff/squilla_wbx_eco1.toml --only lock,design,bench --out $(BUILD)/signoff/eco1_bench

# BOUND ASSERTIONS
# The checker in tb/wbx_counter_clear_checks.sv binds into the counters and the AHB slave, which
# the sign-off command's bench does not take, so every bench run is made again here under
# Verilator with the checker. A run passes only with BENCH PASS and no assertion error.
ECO1_ASSERTIONS := $(ECO1_BUILD)/assertions

.PHONY: eco1-assertions

eco1-assertions: $(ECO1_COPY)
	rm -rf $(ECO1_ASSERTIONS)
	mkdir -p $(ECO1_ASSERTIONS)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --prefix Vbench --top-module squilla_wbx_tb \
	  -o bench --x-initial unique --x-assign unique --assert --Mdir $(ECO1_ASSERTIONS)/obj \
	  -Imodels -Itb/cells models/wbx_macro_fault_pkg.sv models/fakeregfile_64x64.sv models/fakeregfile_128x64.sv \
	  $$(python3 -c "import json; design = json.load(open('$(ECO1_BUILD)/design.json')); print(' '.join(design['files'] + design['bench']['files']))") \
	  $(ECO1_BUILD)/src/tb/wbx_counter_clear_checks.sv > $(ECO1_ASSERTIONS)/build.log 2>&1
	$(MAKE) -s -C $(ECO1_ASSERTIONS)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O0 OBJCACHE= > $(ECO1_ASSERTIONS)/compile.log 2>&1
	status=0; \
	for plusarg in $$(python3 -c "import json; print(' '.join(json.load(open('$(ECO1_BUILD)/design.json'))['bench']['plusargs']))"); do \
	  test=$${plusarg#+test=}; \
	  $(ECO1_ASSERTIONS)/obj/bench $$plusarg > $(ECO1_ASSERTIONS)/$$test.log 2>&1; \
	  if grep -q "BENCH PASS" $(ECO1_ASSERTIONS)/$$test.log && ! grep -q "%Error" $(ECO1_ASSERTIONS)/$$test.log; then \
	    echo "ok: $$test"; \
	  else \
	    echo "FAILED: $$test ($(ECO1_ASSERTIONS)/$$test.log)"; grep -m 5 "%Error\|error" $(ECO1_ASSERTIONS)/$$test.log; status=1; \
	  fi; \
	done; \
	exit $$status

# SYNTHESIS
# The release's synthesis of the top, with its settings, on the patched RTL. The netlist is the
# ECO's synthesized netlist for sign-off.
ECO1_ORFS_WORK := $(CURDIR)/$(ECO1_BUILD)/orfs
ECO1_ORFS_RESULTS := $(ECO1_ORFS_WORK)/results/asap7/top_eco1/base
ECO1_ORFS_REPORTS := $(ECO1_ORFS_WORK)/reports/asap7/top_eco1/base
ECO1_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/eco/eco1/config.mk \
  WORK_HOME=$(ECO1_ORFS_WORK) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: eco1-synth

eco1-synth: $(ECO1_BUILD)/synth.v

$(ECO1_BUILD)/synth.v: $(ECO1_COPY) eco/eco1/config.mk flow/top/config.mk flow/top/synth_canonicalize.tcl
	$(ECO1_ORFS) clean_synth
	$(ECO1_ORFS) do-yosys-canonicalize
	$(ECO1_ORFS) do-yosys
	cp $(ECO1_ORFS_REPORTS)/synth_stat.txt $(ECO1_BUILD)/synth_stat.txt
	cp $(ECO1_ORFS_RESULTS)/1_2_yosys.v $@

# CONES
# The changed endpoints and their cones, from the release's and the patched synthesized netlists,
# with the counts made before the ECO stage runs
ECO1_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO1_LIBERTY := $(foreach flavor,L R SL,$(foreach group,AO_$(flavor)VT_SS_nldm_211120.lib.gz \
    INVBUF_$(flavor)VT_SS_nldm_220122.lib.gz OA_$(flavor)VT_SS_nldm_211120.lib.gz \
    SIMPLE_$(flavor)VT_SS_nldm_211120.lib.gz SEQ_$(flavor)VT_SS_nldm_220123.lib,$(ECO1_NLDM)/asap7sc7p5t_$(group))) \
  $(ECO1_NLDM)/fakeregfile_128x64.lib $(ECO1_NLDM)/fakeregfile_64x64.lib $(TOP_VIEWS)/wbx_bank_group_slow.lib

.PHONY: eco1-cones eco1-stage

eco1-cones: $(ECO1_BUILD)/patch.tcl

$(ECO1_BUILD)/patch.tcl: $(TOP_BUILD)/synth.v $(ECO1_BUILD)/synth.v scripts/eco_cones.py $(TOP_VIEWS)/wbx_bank_group_slow.lib
	python3 scripts/eco_cones.py $(TOP_BUILD)/synth.v $(ECO1_BUILD)/synth.v $@.tmp $(ECO1_BUILD)/count.json $(ECO1_LIBERTY)
	mv $@.tmp $@

$(ECO1_BUILD)/count.json: $(ECO1_BUILD)/patch.tcl

# LAYOUT
# The ECO's two stages on the release's routed top: the patch, with its placement and hold buffers,
# from the release's extracted parasitics (eco/eco1/stage.tcl, 5_2_patched.odb and its state), and
# the fill and routing of the changed nets (eco/eco1/route.tcl, final.odb)
eco1-stage: $(ECO1_BUILD)/final.odb

ECO1_ENV = $(TOP_ENV) TOP_FLOW=flow/top ECO_BUILD=$(ECO1_BUILD) ECO_PATCH=$(ECO1_BUILD)/patch.tcl \
  ECO_START=$(TOP_BUILD)/final.odb ECO_START_SPEF=$(TOP_BUILD)/reports/6_final.spef ECO_SCRIPTS=scripts \
  ECO_ROUTE_MARKERS=eco/eco1/route_markers.txt

$(ECO1_BUILD)/5_2_patched.odb: $(TOP_BUILD)/final.odb $(ECO1_BUILD)/patch.tcl eco/eco1/stage.tcl $(TOP_VIEW_FILES) \
    $(TOP_SDC) flow/top/load.tcl flow/top/fill.tcl scripts/spef_without.py
	mkdir -p $(ECO1_BUILD)/logs
	$(ECO1_ENV) openroad -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit \
	  -log $(ECO1_BUILD)/logs/stage.log eco/eco1/stage.tcl

$(ECO1_BUILD)/5_2_patched.state: $(ECO1_BUILD)/5_2_patched.odb

$(ECO1_BUILD)/final.odb: $(ECO1_BUILD)/5_2_patched.odb $(ECO1_BUILD)/5_2_patched.state eco/eco1/route.tcl eco/eco1/route_markers.txt \
    $(TOP_VIEW_FILES) $(TOP_SDC) flow/top/load.tcl
	$(ECO1_ENV) openroad -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit \
	  -log $(ECO1_BUILD)/logs/route.log eco/eco1/route.tcl

$(ECO1_BUILD)/final.def $(ECO1_BUILD)/final.v: $(ECO1_BUILD)/final.odb

# GDS AND PICTURE
# As the top's: KLayout streams the ECO's DEF with the library cells and the bank group's GDS
# that the top's GDS step stripped (build/top/wbx_bank_group.gds)
.PHONY: eco1-gds eco1-image

eco1-gds: $(ECO1_BUILD)/final.gds

$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/final.def $(TOP_BUILD)/final.gds
	mkdir -p $(ECO1_BUILD)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(ECO1_BUILD)/klayout.lyt \
	  --lef-files $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(foreach flavor,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	    $(TOP_PLATFORM)/lef/fakeregfile_128x64.lef \
	    $(CURDIR)/$(TOP_VIEWS)/wbx_bank_group.lef \
	  --reference-dir $(ECO1_BUILD)
	env GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	  -rd design_name=squilla_wbx \
	  -rd in_def=$(ECO1_BUILD)/final.def \
	  -rd in_files="$(TOP_LIBRARY_GDS) $(TOP_BUILD)/wbx_bank_group.gds" \
	  -rd seal_file= \
	  -rd out_file=$(ECO1_BUILD)/final.tmp.gds \
	  -rd tech_file=$(ECO1_BUILD)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO1_BUILD)/logs/gds.log
	! grep -q ERROR $(ECO1_BUILD)/logs/gds.log
	! grep -q 'Joining path' $(ECO1_BUILD)/logs/gds.log
	mv $(ECO1_BUILD)/final.tmp.gds $@

eco1-image: $(ECO1_BUILD)/final.png

$(ECO1_BUILD)/final.png: $(ECO1_BUILD)/final.odb flow/top/image.tcl
	mkdir -p $(ECO1_BUILD)/logs
	env TOP_BUILD=$(ECO1_BUILD) TOP_IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init \
	  -no_splash -threads $(TOP_THREADS) -log $(ECO1_BUILD)/logs/image.log -gui flow/top/image.tcl

# SIGN-OFF
# The ECO's whole run with --record, and the release bars in a folder of its own
.PHONY: signoff-eco1 release-eco1

signoff-eco1:
	$(SIGNOFF) run signoff/squilla_wbx_eco1.toml -j $(SIGNOFF_THREADS) --record

release-eco1:
	$(SIGNOFF) run signoff/squilla_wbx_eco1.toml -j $(SIGNOFF_THREADS) --release \
	  --out $(BUILD)/signoff_release/squilla_wbx_eco1

# OWN CHECKS ON THE ECO'S NETLIST
# The top's own checks, each pointed at the ECO's database, netlist and sign-off run, with
# folders of their own. The bank group is untouched, and its checks stand as they are.
.PHONY: eco1-views eco1-scan-sim eco1-four-state eco1-bist eco1-targets eco1-ir eco1-flat-timing

eco1-views:
	$(MAKE) --no-print-directory views VIEWS=build/views_eco1 VIEWS_TOP_ODB=$(ECO1_BUILD)/final.odb \
	  VIEWS_TOP_GDS=$(ECO1_BUILD)/final.gds

eco1-scan-sim:
	$(MAKE) --no-print-directory scan-sim-top SCAN_SIM_BUILD=build/scan_sim_eco1 \
	  SCAN_SIM_TOP_ODB=$(CURDIR)/$(ECO1_BUILD)/final.odb

build/bist_sim/netlists/squilla_wbx_eco1.v: $(CURDIR)/$(ECO1_BUILD)/final.odb scripts/bist_netlist.tcl
	mkdir -p $(dir $@)
	env BIST_DATABASE=$< BIST_NETLIST=$@.tmp openroad -no_init -no_splash -threads 1 -exit \
	  -log build/bist_sim/netlists/squilla_wbx_eco1.log scripts/bist_netlist.tcl
	mv $@.tmp $@

eco1-four-state:
	$(MAKE) --no-print-directory four-state-netlist SIM_TOP_STAGE=eco1

eco1-bist:
	$(MAKE) --no-print-directory bist-netlist SIM_TOP_STAGE=eco1

eco1-targets:
	$(MAKE) --no-print-directory targets-top PHYSICAL_BUILD=build/physical_checks_eco1 \
	  PHYSICAL_TOP_ODB=$(ECO1_BUILD)/final.odb

# The bank groups' power comes from their own runs (make ir-bank-group)
eco1-ir:
	mkdir -p build/physical_checks_eco1
	cp build/physical_checks/wbx_bank_group_func_power.txt build/physical_checks/wbx_bank_group_shift_power.txt \
	  build/physical_checks_eco1/
	$(MAKE) --no-print-directory ir-top PHYSICAL_BUILD=build/physical_checks_eco1 \
	  PHYSICAL_TOP_ODB=$(ECO1_BUILD)/final.odb IR_SIGNOFF_REPORT=$(BUILD)/signoff/squilla_wbx_eco1/report.json

eco1-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_OUT=$(BUILD)/signoff/squilla_wbx_eco1 \
	  FLAT_BUILD=build/flat_timing_eco1

# FROZEN TABLE
# The [frozen] table of the ECO's sign-off configuration, written from the stage's list of changes.
# It is committed; a new ECO database that removes other cells fails sign-off's frozen check until
# this is made again and committed.
.PHONY: eco1-frozen

eco1-frozen: $(ECO1_BUILD)/final.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $(ECO1_BUILD)/reports/changes.txt signoff/squilla_wbx_eco1.frozen.toml

# The new cells highlighted, around the changed logic
.PHONY: eco1-cells-image

eco1-cells-image: $(ECO1_BUILD)/eco_cells.png

$(ECO1_BUILD)/eco_cells.png: $(ECO1_BUILD)/final.odb eco/eco1/image.tcl
	env ECO_BUILD=$(ECO1_BUILD) QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -no_splash -threads 2 \
	  -log $(ECO1_BUILD)/logs/eco_image.log -gui eco/eco1/image.tcl

# ROUTER MARKERS
# eco/eco1/route_markers.txt, from a marker report of the router (ECO1_MARKER_REPORT, run X2's first
# pass) and the net of the pin on which that run stopped (ECO1_MARKER_NET). Names with a bracket
# are left out, as runs X3 and X4 read them.
.PHONY: eco1-route-markers

eco1-route-markers:
	test -n "$(ECO1_MARKER_REPORT)" && test -r "$(ECO1_MARKER_REPORT)" && test -n "$(ECO1_MARKER_NET)"
	{ sed -n 1,5p eco/eco1/route_markers.txt; \
	  { grep -o 'net:[^ ]*' $(ECO1_MARKER_REPORT); echo 'net:$(ECO1_MARKER_NET)'; } | grep -v 'net:VSS$$\|net:VDD$$' \
	    | grep -v '\[' | sort -u | sed 's/^/  srcs: /'; } > eco/eco1/route_markers.txt.new
	mv eco/eco1/route_markers.txt.new eco/eco1/route_markers.txt

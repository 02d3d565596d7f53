# SIMULATION CHECKS
# Netlists come from the databases of these stages, or from synthesis for synth
SIM_GROUP_STAGE ?= final
SIM_TOP_STAGE ?= final
SIM_STAGES := group_$(SIM_GROUP_STAGE)_top_$(SIM_TOP_STAGE)
# The top's RTL with the ECO patches (eco/sources.mk)
SIM_RTL ?= $(SOURCES_RTL)
SIM_MODELS := models/wbx_macro_fault_pkg.sv models/fakeregfile_64x64.sv models/fakeregfile_128x64.sv
SIM_NETLIST_DIR := build/bist_sim/netlists
SIM_GROUP_NETLIST := $(SIM_NETLIST_DIR)/wbx_bank_group_$(SIM_GROUP_STAGE).v
SIM_TOP_NETLIST := $(SIM_NETLIST_DIR)/squilla_wbx_$(SIM_TOP_STAGE).v
SIM_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELL_SOURCES := $(addprefix $(SIM_CELL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v) $(SIM_CELL_DIR)/empty.v
SIM_CELLS := $(foreach vt,R L SL,build/bist_sim/cells/asap7_$(vt).v)
SIM_GATE_SOURCES := $(SIM_MODELS) $(SIM_CELLS) $(SIM_GROUP_NETLIST) $(SIM_TOP_NETLIST)

# Compiles with Icarus and runs. Arguments: build folder, top module, sources, plusargs, pass line.
sim_run = mkdir -p $(1) && \
  iverilog -g2012 -s $(2) -o $(1)/$(2).vvp $(3) > $(1)/compile.log 2>&1 || { cat $(1)/compile.log; exit 1; }; \
  set -o pipefail; vvp -n $(1)/$(2).vvp $(4) | tee $(1)/$(2).log && \
  grep -qx '$(5)' $(1)/$(2).log

.PHONY: four-state four-state-netlist bist-rtl bist-netlist

# FOUR-STATE SIMULATION
four-state: $(SIM_RTL)
	$(call sim_run,build/four_state/rtl,four_state_tb,$(SIM_MODELS) tb/cells/ICGx1_ASAP7_75t_R.sv $(SIM_RTL) \
	  tb/gate/four_state_tb.sv,,FOUR-STATE PASS)

four-state-netlist: $(SIM_GATE_SOURCES) tb/gate/four_state_tb.sv
	$(call sim_run,build/four_state/$(SIM_STAGES),four_state_tb,$(SIM_GATE_SOURCES) tb/gate/four_state_tb.sv, \
	  +stitched_chains,FOUR-STATE PASS)

# BIST SIMULATION
BIST_FAULTS := tests/cases/bist_planted_faults.txt

bist-rtl: $(BIST_FAULTS) $(SIM_RTL)
	mkdir -p build/bist_sim/rtl
	tclsh scripts/bist_macro_paths.tcl build/bist_sim/rtl/bist_macros.svh
	$(call sim_run,build/bist_sim/rtl,bist_tb,$(SIM_MODELS) tb/cells/ICGx1_ASAP7_75t_R.sv $(SIM_RTL) \
	  build/bist_sim/rtl/bist_macros.svh tb/gate/bist_tb.sv,+faults=$(BIST_FAULTS),BIST PASS)

bist-netlist: $(SIM_GATE_SOURCES) build/bist_sim/$(SIM_STAGES)/bist_macros.svh tb/gate/bist_tb.sv $(BIST_FAULTS)
	$(call sim_run,build/bist_sim/$(SIM_STAGES),bist_tb,$(SIM_GATE_SOURCES) \
	  build/bist_sim/$(SIM_STAGES)/bist_macros.svh tb/gate/bist_tb.sv,+faults=$(BIST_FAULTS),BIST PASS)

build/bist_sim/%/bist_macros.svh: $(SIM_GROUP_NETLIST) $(SIM_TOP_NETLIST) scripts/bist_macro_paths.tcl
	mkdir -p $(dir $@)
	tclsh scripts/bist_macro_paths.tcl $@ $(SIM_GROUP_NETLIST) $(SIM_TOP_NETLIST)

# CELL MODELS
# The kit's RVT files, renamed for each Vt flavour. Flops and latches get 10 ps from clock to
# output, so that data launched on an edge never races a clock that reaches its capturing flop
# through more zero-delay buffers.
build/bist_sim/cells/asap7_%.v: $(SIM_CELL_SOURCES)
	mkdir -p $(dir $@)
	cat $^ | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.01) (\2, /' > $@.tmp
	mv $@.tmp $@

# NETLISTS
# Sources are named by absolute path, so that a missing database stops the check instead of
# starting the flow that builds it
$(SIM_NETLIST_DIR)/wbx_bank_group_synth.v: $(CURDIR)/build/bank_group/synth.v
	mkdir -p $(dir $@)
	cp $< $@

$(SIM_NETLIST_DIR)/squilla_wbx_synth.v: $(CURDIR)/build/top/synth.v
	mkdir -p $(dir $@)
	cp $< $@

$(SIM_NETLIST_DIR)/wbx_bank_group_%.v: $(CURDIR)/build/bank_group/%.odb scripts/bist_netlist.tcl
	mkdir -p $(dir $@)
	env BIST_DATABASE=$< BIST_NETLIST=$@.tmp openroad -no_init -no_splash -threads 1 -exit \
	  -log $(SIM_NETLIST_DIR)/wbx_bank_group_$*.log scripts/bist_netlist.tcl
	mv $@.tmp $@

$(SIM_NETLIST_DIR)/squilla_wbx_%.v: $(CURDIR)/build/top/%.odb scripts/bist_netlist.tcl
	mkdir -p $(dir $@)
	env BIST_DATABASE=$< BIST_NETLIST=$@.tmp openroad -no_init -no_splash -threads 1 -exit \
	  -log $(SIM_NETLIST_DIR)/squilla_wbx_$*.log scripts/bist_netlist.tcl
	mv $@.tmp $@

# WAIT STATES WHILE THE LINK COMES UP
# tb/squilla_wbx_link_waits_tb.sv measures the interface's wait states of the first access after
# hresetn and of the access right after STATUS bit 0 falls, on the top's RTL. link-waits runs it
# as simulated; link-waits-chip with the synchronizers that take one edge more, in each of the 31
# combinations and in LINK_WAITS_SEEDS runs that choose each change's extra edge at random, side
# by side on LINK_WAITS_JOBS cores. link-waits-release-1.2 runs it on release 1.1's RTL with only
# ECO 1's patch, release 1.2's RTL, where the hresetn row must fail: that release waited 8 to 11.
# link-waits-drift runs it with hclk periods a few ps off 2000 (LINK_WAITS_PERIODS), so that the
# edges' alignment drifts between cases, with the access in the data phase of the STATUS read and
# one and two idle cycles after it, as simulated and with chip runs of random extra edges.
LINK_WAITS_TB := tb/squilla_wbx_link_waits_tb.sv
LINK_WAITS_SOURCES := $(SIM_MODELS) tb/cells/ICGx1_ASAP7_75t_R.sv
LINK_WAITS_SEEDS ?= 24
LINK_WAITS_JOBS ?= 8
LINK_WAITS_RELEASE_1_2 := build/link_waits/release_1.2
LINK_WAITS_PERIODS ?= 2000 1997 2003 2011
LINK_WAITS_DRIFT_RUNS := $(foreach p,$(LINK_WAITS_PERIODS),$(foreach g,0 1 2,sim_$(p)_gap$(g))) \
  $(foreach p,$(filter-out 2000,$(LINK_WAITS_PERIODS)),$(foreach g,0 1 2,chip_$(p)_gap$(g)))

.PHONY: link-waits link-waits-chip link-waits-drift link-waits-release-1.2

link-waits: $(SIM_RTL) $(LINK_WAITS_TB)
	$(call sim_run,build/link_waits/sim,squilla_wbx_link_waits_tb,$(LINK_WAITS_SOURCES) $(SIM_RTL) $(LINK_WAITS_TB),,LINK WAITS PASS)

link-waits-chip: $(SIM_RTL) $(LINK_WAITS_TB) scripts/link_waits_summary.py
	rm -rf build/link_waits/chip
	mkdir -p build/link_waits/chip
	iverilog -g2012 -s squilla_wbx_link_waits_tb -o build/link_waits/chip/tb.vvp $(LINK_WAITS_SOURCES) $(SIM_RTL) \
	  $(LINK_WAITS_TB) > build/link_waits/chip/compile.log 2>&1 || { cat build/link_waits/chip/compile.log; exit 1; }
	{ seq 1 31 | sed 's/.*/mask_& +chip=&/'; seq 1 $(LINK_WAITS_SEEDS) | sed 's/.*/random_& +chip=31 +random=&/'; } | \
	  xargs -P $(LINK_WAITS_JOBS) -L 1 sh -c 'name=$$1; shift; vvp -n build/link_waits/chip/tb.vvp "$$@" > build/link_waits/chip/$$name.log 2>&1' run
	set -o pipefail; python3 scripts/link_waits_summary.py build/link_waits/chip 31 $(LINK_WAITS_SEEDS) | \
	  tee build/link_waits/chip/summary.txt

# a run's name gives its settings: sim_PERIOD_gapN, or chip_PERIOD_gapN with +chip=31 +random=PERIOD
link-waits-drift: $(SIM_RTL) $(LINK_WAITS_TB) scripts/link_waits_summary.py
	rm -rf build/link_waits/drift
	mkdir -p build/link_waits/drift
	iverilog -g2012 -s squilla_wbx_link_waits_tb -o build/link_waits/drift/tb.vvp $(LINK_WAITS_SOURCES) $(SIM_RTL) \
	  $(LINK_WAITS_TB) > build/link_waits/drift/compile.log 2>&1 || { cat build/link_waits/drift/compile.log; exit 1; }
	printf '%s\n' $(LINK_WAITS_DRIFT_RUNS) | \
	  sed -E 's/^sim_([0-9]+)_gap([0-9]+)$$/& +hclk_period_ps=\1 +gap=\2/; s/^chip_([0-9]+)_gap([0-9]+)$$/& +hclk_period_ps=\1 +gap=\2 +chip=31 +random=\1/' | \
	  xargs -P $(LINK_WAITS_JOBS) -L 1 sh -c 'name=$$1; shift; vvp -n build/link_waits/drift/tb.vvp "$$@" > build/link_waits/drift/$$name.log 2>&1' run
	set -o pipefail; python3 scripts/link_waits_summary.py --label DRIFT build/link_waits/drift $(LINK_WAITS_DRIFT_RUNS) | \
	  tee build/link_waits/drift/summary.txt

$(LINK_WAITS_RELEASE_1_2)/.patched: eco/eco1/rtl.patch $(wildcard rtl/*.sv)
	rm -rf $(LINK_WAITS_RELEASE_1_2)
	mkdir -p $(LINK_WAITS_RELEASE_1_2)
	cp -r rtl $(LINK_WAITS_RELEASE_1_2)/
	patch -p1 --forward --no-backup-if-mismatch -d $(LINK_WAITS_RELEASE_1_2) < eco/eco1/rtl.patch
	touch $@

link-waits-release-1.2: $(LINK_WAITS_RELEASE_1_2)/.patched $(LINK_WAITS_TB)
	iverilog -g2012 -s squilla_wbx_link_waits_tb -o $(LINK_WAITS_RELEASE_1_2)/tb.vvp $(LINK_WAITS_SOURCES) \
	  $(LINK_WAITS_RELEASE_1_2)/rtl/*.sv $(LINK_WAITS_TB) > $(LINK_WAITS_RELEASE_1_2)/compile.log 2>&1 \
	  || { cat $(LINK_WAITS_RELEASE_1_2)/compile.log; exit 1; }
	set -o pipefail; vvp -n $(LINK_WAITS_RELEASE_1_2)/tb.vvp | tee $(LINK_WAITS_RELEASE_1_2)/tb.log
	grep -qx 'LINK WAITS FAIL: [0-9]* errors' $(LINK_WAITS_RELEASE_1_2)/tb.log
	grep -q '^first access after hresetn: 8 to 11 wait states' $(LINK_WAITS_RELEASE_1_2)/tb.log
	@echo "link-waits-release-1.2: the bench fails on release 1.2's RTL, whose first access after hresetn waits 8 to 11"

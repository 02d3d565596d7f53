# SCAN SHIFT SIMULATION
# The databases are named by absolute path, so these rules only read them and never rebuild them
# with the flow's own rules. A stage other than final is chosen on the command line, for example
# SCAN_SIM_BANK_GROUP_STAGE=3_stitch.
FLOW_HOME ?= /opt/orfs/flow
SCAN_SIM_BUILD := build/scan_sim
SCAN_SIM_BANK_GROUP_STAGE ?= final
SCAN_SIM_TOP_STAGE ?= final
SCAN_SIM_BANK_GROUP_ODB ?= $(CURDIR)/build/bank_group/$(SCAN_SIM_BANK_GROUP_STAGE).odb
SCAN_SIM_BANK_GROUP_CHAINS ?= $(CURDIR)/build/bank_group/scan_chains.txt
SCAN_SIM_TOP_ODB ?= $(CURDIR)/build/top/$(SCAN_SIM_TOP_STAGE).odb
SCAN_SIM_TOP_CHAINS ?= $(CURDIR)/build/top/scan_chains.txt
SCAN_SIM_MODELS := models/wbx_macro_fault_pkg.sv models/fakeregfile_64x64.sv models/fakeregfile_128x64.sv
SCAN_SIM_FLAGS ?=
SCAN_SIM_TIME_LIMIT ?= 3600

# Segments from scan_in to scan_out: name, instance path in the bench, shift phase, chain file
SCAN_SIM_BANK_GROUP_SEGMENTS := {wbx_bank_group dut 0 $(SCAN_SIM_BANK_GROUP_CHAINS)}
# Bank group g shifts on phase g+1 and the top's own segment last, on phase 0
scan_sim_group = {u_bank_group$(1) dut.u_bank_group$(1) $(2) $(SCAN_SIM_BANK_GROUP_CHAINS)}
SCAN_SIM_TOP_SEGMENTS := $(call scan_sim_group,3,4) $(call scan_sim_group,2,3) $(call scan_sim_group,1,2) \
  $(call scan_sim_group,0,1) {squilla_wbx dut 0 $(SCAN_SIM_TOP_CHAINS)}

# database, netlist, bench tables, segments
scan_sim_netlist = env FLOW_HOME=$(FLOW_HOME) SCAN_SIM_DATABASE=$(strip $(1)) SCAN_SIM_NETLIST=$(strip $(2)) \
  SCAN_SIM_TABLES=$(strip $(3)) SCAN_SIM_SEGMENTS='$(strip $(4))' \
  openroad -no_init -no_splash -threads 1 -exit -log $(basename $(strip $(2))).log scripts/scan_sim.tcl

# folder, bench, netlists
scan_sim_run = iverilog -g2012 -o $(1)/sim.vvp -s $(2) -I $(1) -I tb/gate -f $(1)/cells.f \
    $(SCAN_SIM_MODELS) $(3) tb/gate/$(2).sv > $(1)/compile.log 2>&1 || { cat $(1)/compile.log; exit 1; } ; \
  timeout $(SCAN_SIM_TIME_LIMIT) vvp -n $(1)/sim.vvp $(SCAN_SIM_FLAGS) > $(1)/sim.log 2>&1 ; \
  status=$$? ; \
  grep '^ERROR' $(1)/sim.log | head -n 40 ; \
  grep -E '^(load|flush|FIGURE|SCAN)' $(1)/sim.log ; \
  test $$status -eq 0 && grep -q '^SCAN SHIFT PASS$$' $(1)/sim.log

.PHONY: scan-sim-bank-group scan-sim-top

scan-sim-bank-group: $(SCAN_SIM_BANK_GROUP_ODB) $(SCAN_SIM_BANK_GROUP_CHAINS)
	mkdir -p $(SCAN_SIM_BUILD)/bank_group
	$(call scan_sim_netlist,$(SCAN_SIM_BANK_GROUP_ODB),$(SCAN_SIM_BUILD)/bank_group/wbx_bank_group.v, \
	  $(SCAN_SIM_BUILD)/bank_group/chains.svh,$(SCAN_SIM_BANK_GROUP_SEGMENTS))
	$(call scan_sim_run,$(SCAN_SIM_BUILD)/bank_group,wbx_bank_group_scan_tb, \
	  $(SCAN_SIM_BUILD)/bank_group/wbx_bank_group.v)

scan-sim-top: $(SCAN_SIM_BANK_GROUP_ODB) $(SCAN_SIM_BANK_GROUP_CHAINS) $(SCAN_SIM_TOP_ODB) $(SCAN_SIM_TOP_CHAINS)
	mkdir -p $(SCAN_SIM_BUILD)/top
	$(call scan_sim_netlist,$(SCAN_SIM_BANK_GROUP_ODB),$(SCAN_SIM_BUILD)/top/wbx_bank_group.v, \
	  $(SCAN_SIM_BUILD)/top/wbx_bank_group_chains.svh,$(SCAN_SIM_BANK_GROUP_SEGMENTS))
	$(call scan_sim_netlist,$(SCAN_SIM_TOP_ODB),$(SCAN_SIM_BUILD)/top/squilla_wbx.v, \
	  $(SCAN_SIM_BUILD)/top/chains.svh,$(SCAN_SIM_TOP_SEGMENTS))
	$(call scan_sim_run,$(SCAN_SIM_BUILD)/top,squilla_wbx_scan_tb, \
	  $(SCAN_SIM_BUILD)/top/wbx_bank_group.v $(SCAN_SIM_BUILD)/top/squilla_wbx.v)

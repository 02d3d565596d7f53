# PHYSICAL TARGETS AND STATIC DROP
# Each check reads the named stage's database, by default the final one. Without a final database
# the latest stage that exists stands in, and the check prints the file it read.
PHYSICAL_BUILD := build/physical_checks
PHYSICAL_THREADS ?= 4
PHYSICAL_BANK_GROUP_STAGE ?=
PHYSICAL_TOP_STAGE ?=
IR_LIMIT_PCT ?=

PHYSICAL_BANK_GROUP_STAGES := final 5_route 5_1_global_route 4_cts 3_stitch 3_place 2_scan 2_floorplan
PHYSICAL_TOP_STAGES := final 5_route 5_1_global_route 4_cts 3_stitch 3_place 2_3_scan 2_2_grid 2_1_floorplan

physical_database = $(if $(2),$(1)/$(2).odb,$(firstword $(wildcard $(foreach stage,$(3),$(1)/$(stage).odb)) $(1)/final.odb))

PHYSICAL_BANK_GROUP_ODB ?= $(call physical_database,build/bank_group,$(PHYSICAL_BANK_GROUP_STAGE),$(PHYSICAL_BANK_GROUP_STAGES))
PHYSICAL_TOP_ODB ?= $(call physical_database,build/top,$(PHYSICAL_TOP_STAGE),$(PHYSICAL_TOP_STAGES))

# The bank group's starting utilization is read from its floorplan
PHYSICAL_BANK_GROUP_FLOORPLAN ?= build/bank_group/2_floorplan.odb

PHYSICAL_ENV := env FLOW_HOME=$(FLOW_HOME) PHYSICAL_BUILD=$(PHYSICAL_BUILD) IR_LIMIT_PCT=$(IR_LIMIT_PCT) TMPDIR=/tmp
PHYSICAL_OPENROAD := openroad -no_init -no_splash -threads $(PHYSICAL_THREADS) -exit

.PHONY: targets-bank-group targets-top ir-bank-group ir-top

# UTILIZATION, SLVT SHARE, HOLD BUFFERS, MACROS
targets-bank-group:
	mkdir -p $(PHYSICAL_BUILD)
	$(PHYSICAL_ENV) PHYSICAL_DATABASE=$(PHYSICAL_BANK_GROUP_ODB) PHYSICAL_FLOORPLAN=$(PHYSICAL_BANK_GROUP_FLOORPLAN) \
	  $(PHYSICAL_OPENROAD) -log $(PHYSICAL_BUILD)/targets_bank_group.log scripts/physical_targets.tcl

targets-top:
	mkdir -p $(PHYSICAL_BUILD)
	$(PHYSICAL_ENV) PHYSICAL_DATABASE=$(PHYSICAL_TOP_ODB) \
	  $(PHYSICAL_OPENROAD) -log $(PHYSICAL_BUILD)/targets_top.log scripts/physical_targets.tcl

# STATIC DROP OF BOTH WORKLOADS
# Both workloads run even when the first fails. The top takes each bank group's power from the
# bank group's own run, so ir-bank-group goes first.
ir-bank-group:
	mkdir -p $(PHYSICAL_BUILD)
	status=0; \
	for workload in func shift; do \
	  $(PHYSICAL_ENV) IR_WORKLOAD=$$workload IR_DATABASE=$(PHYSICAL_BANK_GROUP_ODB) \
	    $(PHYSICAL_OPENROAD) -log $(PHYSICAL_BUILD)/ir_bank_group_$$workload.log scripts/ir_drop.tcl || status=1; \
	done; \
	exit $$status

ir-top:
	mkdir -p $(PHYSICAL_BUILD)
	status=0; \
	for workload in func shift; do \
	  $(PHYSICAL_ENV) IR_WORKLOAD=$$workload IR_DATABASE=$(PHYSICAL_TOP_ODB) \
	    $(PHYSICAL_OPENROAD) -log $(PHYSICAL_BUILD)/ir_top_$$workload.log scripts/ir_drop.tcl || status=1; \
	done; \
	exit $$status

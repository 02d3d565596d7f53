# FLAT TIMING
# Both levels' final netlists and extracted parasitics from their sign-off runs, one sta session for
# each mode and corner
FLAT_TOP_OUT ?= build/signoff/squilla_wbx
FLAT_GROUP_OUT ?= build/signoff/wbx_bank_group
FLAT_BUILD ?= build/flat_timing
FLAT_MODES := func shift capture mbist
FLAT_CORNERS := slow fast
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
flat_process = $(if $(filter slow,$(1)),SS,FF)

.PHONY: flat-timing

flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/$(run).rpt)
	cat $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/$(run).summary)

# A new sign-off run of either level times the netlists again
FLAT_INPUTS := $(foreach out,$(FLAT_TOP_OUT) $(FLAT_GROUP_OUT),$(out)/layout/final.v $(out)/parasitics/SS.spef \
  $(out)/parasitics/FF.spef)

$(FLAT_BUILD)/%.rpt: scripts/flat_timing.tcl sdc/squilla_wbx.sdc $(FLAT_INPUTS)
	mkdir -p $(FLAT_BUILD)
	env FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_OUT)/layout/final.v \
	  FLAT_TOP_SPEF=$(FLAT_TOP_OUT)/parasitics/$(call flat_process,$(word 2,$(subst _, ,$*))).spef \
	  FLAT_GROUP_NETLIST=$(FLAT_GROUP_OUT)/layout/final.v \
	  FLAT_GROUP_SPEF=$(FLAT_GROUP_OUT)/parasitics/$(call flat_process,$(word 2,$(subst _, ,$*))).spef \
	  FLAT_REPORT=$@.tmp \
	  sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl > $(FLAT_BUILD)/$*.log 2>&1 \
	  || { tail -n 5 $(FLAT_BUILD)/$*.log; exit 1; }
	head -n 3 $@.tmp > $(FLAT_BUILD)/$*.summary
	mv $@.tmp $@

# HAND-OFF VIEWS
# Both levels' views come from their final databases and GDS. These are read where they lie and
# never rebuilt from here, since a date-based rebuild would start the level's flow over: the
# levels' own rules make them (bg-gds, top-gds, top-views). Every input goes through a content
# digest, so a view is made again only when the content of one of its inputs changed.
FLOW_HOME ?= /opt/orfs/flow
VIEWS ?= build/views
VIEWS_THREADS := 4
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift capture mbist

VIEWS_BANK_GROUP_ODB ?= build/bank_group/final.odb
VIEWS_BANK_GROUP_GDS ?= build/bank_group/final.gds
VIEWS_TOP_ODB ?= build/top/final.odb
VIEWS_TOP_GDS ?= build/top/final.gds

# The bank group's abstract and timing views that the top was built on
VIEWS_BUILT_ON ?= build/top/views

VIEWS_GROUP := $(VIEWS)/wbx_bank_group
VIEWS_TOP := $(VIEWS)/squilla_wbx
VIEWS_LOGS := $(VIEWS)/logs
VIEWS_DIGESTS := $(VIEWS)/.digests

views_digest = $(addprefix $(VIEWS_DIGESTS)/,$(addsuffix .sha256,$(1)))
views_level = $(1)/$(2).gds $(1)/$(2).lef $(1)/$(2).v \
  $(foreach corner,$(VIEWS_CORNERS),$(1)/$(2)_$(corner).lib $(1)/$(2)_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(1)/$(2)_$(mode).sdc)

# $(1) log, $(2) script under flow/views, $(3) environment. A failed session shows the end of its log.
views_openroad = mkdir -p $(VIEWS_LOGS) && env FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen $(3) \
  openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit -log $(VIEWS_LOGS)/$(1).log flow/views/$(2).tcl \
  > /dev/null || { tail -n 20 $(VIEWS_LOGS)/$(1).log; exit 1; }

VIEWS_CHECK = env CHECK_VIEWS_DESIGN=$(1) CHECK_VIEWS_DATABASE=$(2) CHECK_VIEWS_DIR=$(3) CHECK_VIEWS_BLOCKS="$(4)" \
  openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/check_views.tcl

.PHONY: views check-views views-refresh

views: $(call views_level,$(VIEWS_GROUP),wbx_bank_group) $(call views_level,$(VIEWS_TOP),squilla_wbx)
	$(MAKE) --no-print-directory check-views

# Both levels are checked even when the first fails. The top's check also holds the bank group's
# abstract to the master that the top placed.
check-views:
	status=0; \
	$(call VIEWS_CHECK,wbx_bank_group,$(VIEWS_BANK_GROUP_ODB),$(VIEWS_GROUP)) || status=1; \
	$(call VIEWS_CHECK,squilla_wbx,$(VIEWS_TOP_ODB),$(VIEWS_TOP),$(VIEWS_GROUP)/wbx_bank_group.lef) || status=1; \
	exit $$status

# CONTENT DIGESTS
# Made on every run, and rewritten only when the digest differs, so that the file's date moves
# only with its content. They are kept between runs, though rules made them on the way.
.NOTINTERMEDIATE: $(VIEWS_DIGESTS)/%.sha256

views-refresh:

$(VIEWS_DIGESTS)/%.sha256: views-refresh
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# BANK GROUP
# The abstract and Liberty views are the ones that the top was built on. Netlist, parasitics and
# constraints come from the bank group's final database.
VIEWS_GROUP_DATABASE := $(call views_digest,$(VIEWS_BANK_GROUP_ODB))
VIEWS_GROUP_ENV := VIEW_DESIGN=wbx_bank_group VIEW_DATABASE=$(VIEWS_BANK_GROUP_ODB)

$(VIEWS_GROUP)/wbx_bank_group.gds: $(call views_digest,$(VIEWS_BANK_GROUP_GDS))
	mkdir -p $(@D)
	cp $(VIEWS_BANK_GROUP_GDS) $@

$(VIEWS_GROUP)/wbx_bank_group.lef: $(call views_digest,$(VIEWS_BUILT_ON)/wbx_bank_group.lef)
	mkdir -p $(@D)
	cp $(VIEWS_BUILT_ON)/wbx_bank_group.lef $@

$(VIEWS_GROUP)/wbx_bank_group_%.lib: $(call views_digest,$(VIEWS_BUILT_ON)/wbx_bank_group_%.lib)
	mkdir -p $(@D)
	cp $(VIEWS_BUILT_ON)/wbx_bank_group_$*.lib $@

$(VIEWS_GROUP)/wbx_bank_group.v: $(VIEWS_GROUP_DATABASE) $(call views_digest,flow/views/netlist.tcl)
	mkdir -p $(@D)
	$(call views_openroad,wbx_bank_group_netlist,netlist,$(VIEWS_GROUP_ENV) VIEW_FILE=$@.tmp)
	mv $@.tmp $@

# ASAP7 ships one extraction rule set (rcx_patterns.rules) with no corner variants, so one
# extraction serves every corner and the three SPEF files are the same
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_GROUP)/wbx_bank_group_$(corner).spef) &: $(VIEWS_GROUP_DATABASE) \
    $(call views_digest,flow/views/parasitics.tcl)
	mkdir -p $(VIEWS_GROUP)
	$(call views_openroad,wbx_bank_group_parasitics,parasitics,$(VIEWS_GROUP_ENV) VIEW_FILE=$(VIEWS_GROUP)/wbx_bank_group.spef.tmp)
	for corner in $(VIEWS_CORNERS); do cp $(VIEWS_GROUP)/wbx_bank_group.spef.tmp $(VIEWS_GROUP)/wbx_bank_group_$$corner.spef; done
	rm $(VIEWS_GROUP)/wbx_bank_group.spef.tmp

$(VIEWS_GROUP)/wbx_bank_group_%.sdc: $(VIEWS_GROUP_DATABASE) $(call views_digest,sdc/wbx_bank_group.sdc \
    flow/views/constraints.tcl flow/views/load.tcl) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_GROUP)/wbx_bank_group_$(corner).spef)
	$(call views_openroad,wbx_bank_group_$*_sdc,constraints,$(VIEWS_GROUP_ENV) VIEW_MODE=$* \
	  VIEW_SDC=sdc/wbx_bank_group.sdc VIEW_SPEF_PREFIX=$(VIEWS_GROUP)/wbx_bank_group VIEW_FILE=$@.tmp)
	mv $@.tmp $@

# TOP
VIEWS_TOP_DATABASE := $(call views_digest,$(VIEWS_TOP_ODB))
VIEWS_TOP_ENV := VIEW_DESIGN=squilla_wbx VIEW_DATABASE=$(VIEWS_TOP_ODB) VIEW_BANK_GROUP_LIBERTY=$(VIEWS_GROUP)

$(VIEWS_TOP)/squilla_wbx.gds: $(call views_digest,$(VIEWS_TOP_GDS))
	mkdir -p $(@D)
	cp $(VIEWS_TOP_GDS) $@

$(VIEWS_TOP)/squilla_wbx.lef: $(VIEWS_TOP_DATABASE) $(call views_digest,flow/views/abstract.tcl)
	mkdir -p $(@D)
	$(call views_openroad,squilla_wbx_abstract,abstract,$(VIEWS_TOP_ENV) VIEW_FILE=$@.tmp)
	mv $@.tmp $@

$(VIEWS_TOP)/squilla_wbx.v: $(VIEWS_TOP_DATABASE) $(call views_digest,flow/views/netlist.tcl)
	mkdir -p $(@D)
	$(call views_openroad,squilla_wbx_netlist,netlist,$(VIEWS_TOP_ENV) VIEW_FILE=$@.tmp)
	mv $@.tmp $@

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/squilla_wbx_$(corner).spef) &: $(VIEWS_TOP_DATABASE) \
    $(call views_digest,flow/views/parasitics.tcl)
	mkdir -p $(VIEWS_TOP)
	$(call views_openroad,squilla_wbx_parasitics,parasitics,$(VIEWS_TOP_ENV) VIEW_FILE=$(VIEWS_TOP)/squilla_wbx.spef.tmp)
	for corner in $(VIEWS_CORNERS); do cp $(VIEWS_TOP)/squilla_wbx.spef.tmp $(VIEWS_TOP)/squilla_wbx_$$corner.spef; done
	rm $(VIEWS_TOP)/squilla_wbx.spef.tmp

$(VIEWS_TOP)/squilla_wbx_%.sdc: $(VIEWS_TOP_DATABASE) $(call views_digest,sdc/squilla_wbx.sdc \
    flow/views/constraints.tcl flow/views/load.tcl) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/squilla_wbx_$(corner).spef \
    $(VIEWS_GROUP)/wbx_bank_group_$(corner).lib)
	$(call views_openroad,squilla_wbx_$*_sdc,constraints,$(VIEWS_TOP_ENV) VIEW_MODE=$* \
	  VIEW_SDC=sdc/squilla_wbx.sdc VIEW_SPEF_PREFIX=$(VIEWS_TOP)/squilla_wbx VIEW_FILE=$@.tmp)
	mv $@.tmp $@

# One corner a session, with the bank group's Liberty view of the same corner
$(VIEWS_TOP)/squilla_wbx_%.lib: $(VIEWS_TOP_DATABASE) $(call views_digest,sdc/squilla_wbx.sdc \
    flow/views/timing_model.tcl flow/views/load.tcl) $(VIEWS_TOP)/squilla_wbx_%.spef $(VIEWS_GROUP)/wbx_bank_group_%.lib
	$(call views_openroad,squilla_wbx_$*_timing_model,timing_model,$(VIEWS_TOP_ENV) VIEW_CORNER=$* \
	  VIEW_SDC=sdc/squilla_wbx.sdc VIEW_SPEF_PREFIX=$(VIEWS_TOP)/squilla_wbx VIEW_FILE=$@.tmp)
	mv $@.tmp $@

# Squilla-WBX build and sign-off

SHELL := /bin/bash
THREADS ?= 4
export NUM_CORES := $(THREADS)
export TMPDIR := /tmp

BUILD := build
SIGNOFF := signoff

.PHONY: all test ci lock bench bench-bank-group views clean

all: test

# FUNCTION
lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run signoff/squilla_wbx.toml --only lock,design,bench

bench-bank-group:
	$(SIGNOFF) run signoff/wbx_bank_group.toml --only lock,design,bench

# PROTOCOL MODELS
-include model/model.mk

# RELEASE SOURCES
include eco/sources.mk

# PHYSICAL FLOW
-include flow/bank_group/rules.mk
-include flow/top/rules.mk

# HAND-OFF VIEWS
-include flow/views.mk

# OWN CHECKS
-include $(sort $(wildcard flow/checks/*.mk))

# SIGN-OFF
# A release from a clean checkout: both levels to GDS, the top from the patched sources, the
# sign-off command with --record on each level and with --release in a folder of its own
# (build/signoff_release/NAME), the hand-off views and the project's own checks. Every step runs
# even when an earlier one fails, and the target fails if any did.
# build/signoff_steps/summary.txt keeps each step's result and minutes.
#
# The layouts come first, one step at a time. Then two lanes run side by side: the sign-off runs,
# which must not overlap, since a run empties its folder first and the top's runs read the bank
# group's report, followed by flat timing, which reads their parasitics; and the own checks, which
# read only the layouts. The sign-off runs take SIGNOFF_THREADS and the own checks at most four.
SIGNOFF_THREADS ?= 10
SIGNOFF_LAYOUT_STEPS := bg-gds bg-views bg-image top-gds top-image
SIGNOFF_RUN_STEPS := signoff-bank-group signoff-top release-bank-group release-top flat-timing
SIGNOFF_CHECK_STEPS := views scan-sim-bank-group scan-sim-top four-state-netlist bist-netlist \
  targets-bank-group targets-top ir-bank-group ir-top
SIGNOFF_STEPS := $(SIGNOFF_LAYOUT_STEPS) $(SIGNOFF_RUN_STEPS) $(SIGNOFF_CHECK_STEPS)

.PHONY: signoff signoff-bank-group signoff-top release-bank-group release-top

# The steps' sub-makes are not written as $(MAKE) on the recipe's line, since make runs such a line
# even under -n: 'make -n signoff' prints the loops and run nothing.
SIGNOFF_SUBMAKE = $(MAKE)

# One lane: its steps in order, each step's line appended to the summary; the lane's exit status
# is the number of its failed steps
signoff_lane = failed=0; \
  for step in $(1); do \
    echo "=== $$step"; start=$$(date +%s); \
    if $(SIGNOFF_SUBMAKE) $$step > $(BUILD)/signoff_steps/$$step.log 2>&1; then result=ok; \
    else result=FAILED; failed=$$((failed + 1)); fi; \
    minutes=$$(( ($$(date +%s) - start + 30) / 60 )); \
    echo "$$result: $$step ($$minutes min, build/signoff_steps/$$step.log)"; \
    printf '%-20s %-7s %5d min\n' $$step $$result $$minutes >> $(BUILD)/signoff_steps/summary.txt; \
  done; \
  exit $$failed

signoff:
	mkdir -p $(BUILD)/signoff_steps
	summary=$(BUILD)/signoff_steps/summary.txt; \
	echo "make signoff at commit $$(git rev-parse --short HEAD), started $$(date -u '+%Y-%m-%d %H:%M') UTC" > $$summary; \
	total_start=$$(date +%s); \
	( $(call signoff_lane,$(SIGNOFF_LAYOUT_STEPS)) ); layout=$$?; \
	( $(call signoff_lane,$(SIGNOFF_RUN_STEPS)) ) & runs_lane=$$!; \
	( $(call signoff_lane,$(SIGNOFF_CHECK_STEPS)) ) & checks_lane=$$!; \
	wait $$runs_lane; runs=$$?; wait $$checks_lane; checks=$$?; \
	failed=$$((layout + runs + checks)); \
	echo "$$failed of $(words $(SIGNOFF_STEPS)) steps failed, $$(( ($$(date +%s) - total_start + 30) / 60 )) min in all" | tee -a $$summary; \
	test $$failed -eq 0

signoff-bank-group:
	$(SIGNOFF) run signoff/wbx_bank_group.toml -j $(SIGNOFF_THREADS) --record

signoff-top:
	$(SIGNOFF) run signoff/squilla_wbx.toml -j $(SIGNOFF_THREADS) --record

release-bank-group:
	$(SIGNOFF) run signoff/wbx_bank_group.toml -j $(SIGNOFF_THREADS) --release --out $(BUILD)/signoff_release/wbx_bank_group

release-top:
	$(SIGNOFF) run signoff/squilla_wbx.toml -j $(SIGNOFF_THREADS) --release --out $(BUILD)/signoff_release/squilla_wbx

# PICTURES
# The README's picture, 800 pixels wide, scaled from the routed top's 2000-pixel picture. Release
# 1.3's top is T20 with its routed ECO; runs/top_routed.png keeps release 1.1's top (T18), which
# the earlier run records show.
.PHONY: readme-picture
README_PICTURE := runs/top20_routed.png

readme-picture: build/top/final.png
	cp build/top/final.png $(README_PICTURE)
	python3 scripts/small_picture.py $(README_PICTURE) runs/top_routed_small.png 800

# CONTINUOUS INTEGRATION
test ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/*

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

# PHYSICAL FLOW
-include flow/bank_group/rules.mk
-include flow/top/rules.mk

# HAND-OFF VIEWS
-include flow/views.mk

# OWN CHECKS
-include $(sort $(wildcard flow/checks/*.mk))

# SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command on each, and the project's own
# checks. Every step runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_STEPS := bg-gds bg-views bg-image signoff-bank-group top-gds top-image signoff-top \
  scan-sim-bank-group scan-sim-top four-state-netlist bist-netlist targets-bank-group targets-top \
  ir-bank-group ir-top flat-timing

.PHONY: signoff signoff-bank-group signoff-top

signoff:
	mkdir -p $(BUILD)/signoff_steps
	failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) $$step > $(BUILD)/signoff_steps/$$step.log 2>&1; then echo "ok: $$step"; \
	  else echo "FAILED: $$step (build/signoff_steps/$$step.log)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "signoff: $$failed of $(words $(SIGNOFF_STEPS)) steps failed"; \
	test $$failed -eq 0

signoff-bank-group:
	$(SIGNOFF) run signoff/wbx_bank_group.toml -j $(THREADS)

signoff-top:
	$(SIGNOFF) run signoff/squilla_wbx.toml -j $(THREADS)

# CONTINUOUS INTEGRATION
test ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/*

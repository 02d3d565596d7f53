# ECO 1: COUNTER CLEAR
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

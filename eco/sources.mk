# RELEASE SOURCES
# The RTL, bench and design description of release 1.1 stay as they are. The patches of each ECO
# go onto one copy in build/sources/src, in ECO order (eco/eco1/, then eco/eco2/), and the top's
# flow, its sign-off configuration and the simulations read that copy, through
# build/sources/design.json for sign-off. The bank group's sources are not patched.
SOURCES_BUILD := build/sources
SOURCES := $(SOURCES_BUILD)/src
SOURCES_PATCHES := $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard eco/eco2/*.patch))
SOURCES_COPY := $(SOURCES)/.patched
SOURCES_RTL := $(addprefix $(SOURCES)/rtl/,$(notdir $(sort $(wildcard rtl/*.sv))))

.PHONY: sources assertions

sources: $(SOURCES_COPY)

# The copy is made in a folder of its own, and a file of build/sources/src is replaced only when its
# content changed, so that a change of the bench leaves the top's synthesis as it is.
$(SOURCES_COPY): $(SOURCES_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/unit/*.sv tb/gate/*.sv tb/cells/*.sv) design.json \
    scripts/eco_design.py eco/sources.mk
	rm -rf $(SOURCES_BUILD)/stage
	mkdir -p $(SOURCES_BUILD)/stage $(SOURCES)
	cp -r rtl tb design.json $(SOURCES_BUILD)/stage/
	for patch in $(SOURCES_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(SOURCES_BUILD)/stage < $$patch || exit 1; \
	done
	cd $(SOURCES_BUILD)/stage && find . -type f | sort | while read -r file; do \
	  cmp -s "$$file" "../src/$$file" || { mkdir -p "$$(dirname "../src/$$file")" && cp "$$file" "../src/$$file"; } || exit 1; \
	done
	cd $(SOURCES) && find . -type f ! -name .patched | while read -r file; do \
	  test -e "../stage/$$file" || rm "$$file"; \
	done
	rm -rf $(SOURCES_BUILD)/stage
	python3 scripts/eco_design.py $(SOURCES)/design.json $(SOURCES) $(SOURCES_BUILD)/design.json.new
	cmp -s $(SOURCES_BUILD)/design.json.new $(SOURCES_BUILD)/design.json && rm $(SOURCES_BUILD)/design.json.new \
	  || mv $(SOURCES_BUILD)/design.json.new $(SOURCES_BUILD)/design.json
	touch $@

$(SOURCES_RTL) $(SOURCES_BUILD)/design.json: $(SOURCES_COPY) ;

# BOUND ASSERTIONS
# The checkers in tb/wbx_counter_clear_checks.sv bind into the counters and the AHB slave, which
# the sign-off command's bench does not take, so every bench run is made again here under
# Verilator with the checkers. A run passes only with BENCH PASS and no assertion error.
ASSERTIONS := $(SOURCES_BUILD)/assertions

assertions: $(SOURCES_COPY)
	rm -rf $(ASSERTIONS)
	mkdir -p $(ASSERTIONS)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --prefix Vbench --top-module squilla_wbx_tb \
	  -o bench --x-initial unique --x-assign unique --assert --Mdir $(ASSERTIONS)/obj \
	  -Imodels -Itb/cells models/wbx_macro_fault_pkg.sv models/fakeregfile_64x64.sv models/fakeregfile_128x64.sv \
	  $$(python3 -c "import json; design = json.load(open('$(SOURCES_BUILD)/design.json')); print(' '.join(design['files'] + design['bench']['files']))") \
	  $(SOURCES)/tb/wbx_counter_clear_checks.sv > $(ASSERTIONS)/build.log 2>&1
	$(MAKE) -s -C $(ASSERTIONS)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O0 OBJCACHE= > $(ASSERTIONS)/compile.log 2>&1
	status=0; \
	for plusarg in $$(python3 -c "import json; print(' '.join(json.load(open('$(SOURCES_BUILD)/design.json'))['bench']['plusargs']))"); do \
	  test=$${plusarg#+test=}; \
	  $(ASSERTIONS)/obj/bench $$plusarg > $(ASSERTIONS)/$$test.log 2>&1; \
	  if grep -q "BENCH PASS" $(ASSERTIONS)/$$test.log && ! grep -q "%Error" $(ASSERTIONS)/$$test.log; then \
	    echo "ok: $$test"; \
	  else \
	    echo "FAILED: $$test ($(ASSERTIONS)/$$test.log)"; grep -m 5 "%Error\|error" $(ASSERTIONS)/$$test.log; status=1; \
	  fi; \
	done; \
	exit $$status

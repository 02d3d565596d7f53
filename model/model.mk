# MURPHI MODELS

MODEL_BUILD ?= build/model
PROTOCOL_MODEL ?= model/wbx_protocol.m
QUEUE_MODEL ?= model/wbx_write_queue.m
MODEL_CFLAGS := -std=c11 -O2 -mcx16 -pthread
MODEL_TIME_LIMIT := 300

# protocol model runs, as settings of its constants
PROTOCOL_RUNS := integer_results integer_results_20 fp_results requests_3 requests_4 joint_2
protocol_integer_results := RESULT_TRAFFIC=true REQUEST_TRAFFIC=false
protocol_integer_results_20 := RESULT_TRAFFIC=true REQUEST_TRAFFIC=false DEPTH=20
protocol_fp_results := RESULT_TRAFFIC=true REQUEST_TRAFFIC=false DEPTH=4 CREDIT_DELAY=1
protocol_requests_3 := RESULT_TRAFFIC=false REQUEST_TRAFFIC=true PORTS=3 REGISTERS=3
protocol_requests_4 := RESULT_TRAFFIC=false REQUEST_TRAFFIC=true PORTS=4 REGISTERS=4
protocol_joint_2 := RESULT_TRAFFIC=true REQUEST_TRAFFIC=true PORTS=2 REGISTERS=2

MODEL_LOGS := $(foreach run,$(PROTOCOL_RUNS),$(MODEL_BUILD)/protocol_$(run).log) $(MODEL_BUILD)/write_queue.log

.PHONY: model model_force
.PRECIOUS: $(MODEL_BUILD)/protocol_%.m $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODEL_LOGS)
	@grep -H "states, " $^

# A setting that matches no constant line fails, so a renamed constant
# cannot leave a run on the default size.
$(MODEL_BUILD)/protocol_%.m: $(PROTOCOL_MODEL)
	@mkdir -p $(MODEL_BUILD)
	cp $< $@.tmp
	for setting in $(protocol_$*); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^  $$name: [^;]*;/  $$name: $$value;/" $@.tmp; \
	  grep -q "^  $$name: $$value;" $@.tmp || { echo "no constant $$name in $<"; exit 1; }; \
	done
	mv $@.tmp $@

$(MODEL_BUILD)/write_queue.m: $(QUEUE_MODEL)
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads 4 --colour off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $<

model_force:

# Every verifier runs again on each call, so an old log never stands in for a run.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier model_force
	timeout $(MODEL_TIME_LIMIT) $< > $@.tmp 2>&1 || { grep -v "^	 thread" $@.tmp | tail -60; echo "$< failed"; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@

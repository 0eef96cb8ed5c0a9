# Murphi models of ide_rx, checked with rumur (not part of CI)

MODEL_DIR := model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
RUMUR_FLAGS := --threads $(MODEL_THREADS) --value-type int16_t --set-capacity 268435456

.PHONY: model model-flow model-flow-reset model-release

model: model-flow model-flow-reset model-release

$(MODEL_BUILD):
	mkdir -p $@

# The reset run is the flow model with core reset allowed, which turns the
# drain properties off.
$(MODEL_BUILD)/tlp_flow_reset.m: $(MODEL_DIR)/tlp_flow.m | $(MODEL_BUILD)
	sed 's/CORE_RESET: false;/CORE_RESET: true;/' $< > $@
	grep -q 'CORE_RESET: true;' $@

$(MODEL_BUILD)/tlp_flow.c: $(MODEL_DIR)/tlp_flow.m | $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/tlp_flow_reset.c: $(MODEL_BUILD)/tlp_flow_reset.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/release_pipeline.c: $(MODEL_DIR)/release_pipeline.m | $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error, and its log keeps the trace.
model-flow: $(MODEL_BUILD)/tlp_flow
	$< > $<.log 2>&1; status=$$?; grep -a -E 'No error found|error\(s\) found|rules fired in' $<.log; exit $$status

model-flow-reset: $(MODEL_BUILD)/tlp_flow_reset
	$< > $<.log 2>&1; status=$$?; grep -a -E 'No error found|error\(s\) found|rules fired in' $<.log; exit $$status

model-release: $(MODEL_BUILD)/release_pipeline
	$< > $<.log 2>&1; status=$$?; grep -a -E 'No error found|error\(s\) found|rules fired in' $<.log; exit $$status

# Each decision switch turned off must bring back its counterexample. The
# stale refill also needs a generation tag of one bit to show.
MODEL_SWITCHES := tlp_flow:HOLD_WRITE_ON_REFILLS tlp_flow:DROP_WAITS_FOR_PIPELINES \
	tlp_flow:FULL_GROUP_FAILS release_pipeline:RESERVE_KEYSTREAM_SPACE \
	release_pipeline:DECRYPT_INTERLOCK release_pipeline:DECRYPT_WAITS_FOR_WRITE

.PHONY: model-switches

model-switches: | $(MODEL_BUILD)
	set -e; for item in $(MODEL_SWITCHES); do \
	  name=$${item%%:*}; switch=$${item#*:}; base=$(MODEL_BUILD)/$$switch; \
	  extra=''; [ $$switch = HOLD_WRITE_ON_REFILLS ] && extra='s/GENERATIONS: 1;/GENERATIONS: 2;/'; \
	  sed -e "s/$$switch: true;/$$switch: false;/" -e "$$extra" $(MODEL_DIR)/$$name.m > $$base.m; \
	  grep -q "$$switch: false;" $$base.m; \
	  rumur $(RUMUR_FLAGS) --output $$base.c $$base.m; \
	  cc -O2 -mcx16 -o $$base $$base.c -lpthread; \
	  if $$base > $$base.log 2>&1; then echo "$$switch: no counterexample"; exit 1; fi; \
	  echo "$$switch: $$(grep -a -m1 -E 'Assertion failed|violated|has left' $$base.log | tr -d '\t')"; \
	done

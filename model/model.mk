# Murphi models of ide_rx, checked with rumur (not part of CI)

MODEL_DIR := model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
RUMUR_FLAGS := --threads $(MODEL_THREADS) --value-type int16_t --set-capacity 268435456

.PHONY: model model-flow model-flow-reset model-release model-bypass model-bypass-handshake model-bypass-drain model-bypass-low

model: model-flow model-flow-reset model-release model-bypass model-bypass-handshake model-bypass-drain model-bypass-low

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

$(MODEL_BUILD)/np_bypass.c: $(MODEL_DIR)/np_bypass.m | $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

# The handshake run needs two non-posted credits, so it has no completions
# and a smaller posted ring. The liveness runs use the same posted ring with
# one non-posted credit.
BYPASS_SMALL := -e 's/PC_DESCRIPTORS: 3;/PC_DESCRIPTORS: 2;/' -e 's/PC_ROWS: 4;/PC_ROWS: 3;/' \
	-e 's/COMPLETION_HEADERS: 1;/COMPLETION_HEADERS: 0;/' -e 's/COMPLETION_ROWS: 1;/COMPLETION_ROWS: 0;/'
BYPASS_TWO_NP := -e 's/NP_DESCRIPTORS: 1;/NP_DESCRIPTORS: 2;/' -e 's/NP_ROWS: 1;/NP_ROWS: 2;/' \
	-e 's/NONPOSTED_HEADERS: 1;/NONPOSTED_HEADERS: 2;/' -e 's/NONPOSTED_ROWS: 1;/NONPOSTED_ROWS: 2;/'

$(MODEL_BUILD)/np_bypass_handshake.m: $(MODEL_DIR)/np_bypass.m | $(MODEL_BUILD)
	sed $(BYPASS_SMALL) $(BYPASS_TWO_NP) $< > $@
	grep -q 'NONPOSTED_HEADERS: 2;' $@

$(MODEL_BUILD)/np_bypass_drain.m: $(MODEL_DIR)/np_bypass.m | $(MODEL_BUILD)
	sed $(BYPASS_SMALL) -e 's/CHECK_LIVENESS: false;/CHECK_LIVENESS: true;/' $< > $@
	grep -q 'CHECK_LIVENESS: true;' $@

# fab_np_ready low for ever
BYPASS_LOW := -e 's/CHECK_LIVENESS: false;/CHECK_LIVENESS: true;/' -e 's/NP_READY_LOW: false;/NP_READY_LOW: true;/'

$(MODEL_BUILD)/np_bypass_low.m: $(MODEL_DIR)/np_bypass.m | $(MODEL_BUILD)
	sed $(BYPASS_SMALL) $(BYPASS_LOW) $< > $@
	grep -q 'NP_READY_LOW: true;' $@

$(MODEL_BUILD)/np_bypass_handshake.c $(MODEL_BUILD)/np_bypass_drain.c $(MODEL_BUILD)/np_bypass_low.c: $(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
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

model-bypass: $(MODEL_BUILD)/np_bypass
	$< > $<.log 2>&1; status=$$?; grep -a -E 'No error found|error\(s\) found|rules fired in' $<.log; exit $$status

model-bypass-handshake: $(MODEL_BUILD)/np_bypass_handshake
	$< > $<.log 2>&1; status=$$?; grep -a -E 'No error found|error\(s\) found|rules fired in' $<.log; exit $$status

model-bypass-drain: $(MODEL_BUILD)/np_bypass_drain
	$< > $<.log 2>&1; status=$$?; grep -a -E 'No error found|error\(s\) found|rules fired in' $<.log; exit $$status

model-bypass-low: $(MODEL_BUILD)/np_bypass_low
	$< > $<.log 2>&1; status=$$?; grep -a -E 'No error found|error\(s\) found|rules fired in' $<.log; exit $$status

# Each decision switch turned off must bring back its counterexample. The
# stale refill also needs a generation tag of one bit to show, and the
# handshake needs two non-posted credits.
MODEL_SWITCHES := tlp_flow:HOLD_WRITE_ON_REFILLS tlp_flow:DROP_WAITS_FOR_PIPELINES \
	tlp_flow:FULL_GROUP_FAILS release_pipeline:RESERVE_KEYSTREAM_SPACE \
	release_pipeline:DECRYPT_INTERLOCK release_pipeline:DECRYPT_WAITS_FOR_WRITE \
	np_bypass:RING_SPLIT np_bypass:PASS_WHEN_LOW np_bypass:OLDER_HEAD np_bypass:PASS_ONLY_WHEN_LOW \
	np_bypass:NP_AFTER_TRANSFER np_bypass:CREDIT_ORDER_QUEUE

.PHONY: model-switches

model-switches: | $(MODEL_BUILD)
	set -e; for item in $(MODEL_SWITCHES); do \
	  name=$${item%%:*}; switch=$${item#*:}; base=$(MODEL_BUILD)/$$switch; \
	  extra='s/^$$//'; [ $$switch = HOLD_WRITE_ON_REFILLS ] && extra='s/GENERATIONS: 1;/GENERATIONS: 2;/'; \
	  size=''; [ $$switch = NP_AFTER_TRANSFER ] && size="$(BYPASS_SMALL) $(BYPASS_TWO_NP)"; \
	  [ $$switch = PASS_WHEN_LOW ] && size="$(BYPASS_SMALL) $(BYPASS_LOW)"; \
	  eval sed -e "'s/$$switch: true;/$$switch: false;/'" -e "'$$extra'" $$size $(MODEL_DIR)/$$name.m > $$base.m; \
	  grep -q "$$switch: false;" $$base.m; \
	  rumur $(RUMUR_FLAGS) --output $$base.c $$base.m; \
	  cc -O2 -mcx16 -o $$base $$base.c -lpthread; \
	  if $$base > $$base.log 2>&1; then echo "$$switch: no counterexample"; exit 1; fi; \
	  echo "$$switch: $$(grep -a -m1 -E 'Assertion failed|violated|has left|deadlock' $$base.log | tr -d '\t')"; \
	done

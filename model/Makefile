# Protocol models

OUT ?= ../build/model
RUMUR ?= rumur
CC ?= cc

THREADS := 2
CFLAGS := -O2 -mcx16
TIME_LIMIT := 300

# Configurations of the message-level model
protocol_passing := protocol_collide protocol_ways protocol_sets protocol_two_credits

protocol_collide_settings :=
protocol_ways_settings := CLUSTER_COUNT=2 LINES_PER_SET=3 WAY_COUNT=2 RESET_LIMIT=0
protocol_sets_settings := CLUSTER_COUNT=2 SET_COUNT=2 PENDING_QUERIES=2 RESET_LIMIT=0
protocol_two_credits_settings := CLUSTER_COUNT=2 QRSP_CREDITS=2

# Configurations of the bank pipeline model
pipeline_passing := pipeline_specified pipeline_rtl_order pipeline_two_clusters

pipeline_specified_settings :=
pipeline_rtl_order_settings := INPUT_CHECKS_WAIT=false FIXED_PRIORITY=true
pipeline_two_clusters_settings := CLUSTER_COUNT=2 SET_COUNT=2 WAIT_DEPTH=1

# Configurations of both models that must fail
FAILING_CASES := ../tests/cases/model/failing.mk
include $(FAILING_CASES)

.PHONY: all protocol pipeline protocol-checkers pipeline-checkers protocol-runs pipeline-runs rumur clean
.SECONDARY:

all: protocol pipeline
	@echo "model: both models passed"

# Build the checkers two at a time, then run them one after another under
# the model's time limit
protocol pipeline: rumur
	@echo "model: building the $@ checkers"
	@$(MAKE) --no-print-directory -j 2 $@-checkers
	@echo "model: running the $@ model, limit $(TIME_LIMIT) s"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(MAKE) --no-print-directory $@-runs; status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $@ ran past $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model: $@ failed"; exit 1; fi; \
	echo "model: $@ passed in $$(( $$(date +%s) - start )) s"

protocol-checkers: $(foreach run,$(protocol_passing) $(protocol_failing),$(OUT)/$(run).checker)

pipeline-checkers: $(foreach run,$(pipeline_passing) $(pipeline_failing),$(OUT)/$(run).checker)

protocol-runs: $(foreach run,$(protocol_passing),$(OUT)/$(run).pass) \
               $(foreach run,$(protocol_failing),$(OUT)/$(run).fail)

pipeline-runs: $(foreach run,$(pipeline_passing),$(OUT)/$(run).pass) \
               $(foreach run,$(pipeline_failing),$(OUT)/$(run).fail)

# Install the model checker when it is missing
rumur:
	@command -v $(RUMUR) >/dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) is not installed"; exit 1; }

$(OUT):
	mkdir -p $@

# Write a configuration, failing on a setting that names no constant
define configure
	cp $(1) $@.tmp
	$(foreach setting,$(2),sed -i -e 's/^\(  $(firstword $(subst =, ,$(setting))):\) .*;$$/\1 $(lastword $(subst =, ,$(setting)));/' $@.tmp;)
	$(foreach setting,$(2),grep -q '^  $(firstword $(subst =, ,$(setting))): $(lastword $(subst =, ,$(setting)));$$' $@.tmp || { echo "model: no constant for $(setting)"; exit 1; };)
	mv $@.tmp $@
endef

$(OUT)/protocol_%.m: snoop_protocol.m Makefile $(FAILING_CASES) | $(OUT)
	$(call configure,$<,$(protocol_$*_settings))

$(OUT)/pipeline_%.m: bank_pipeline.m Makefile $(FAILING_CASES) | $(OUT)
	$(call configure,$<,$(pipeline_$*_settings))

# Generate and compile the checker. A configuration that must fail runs on one
# thread, so that its search, and the counterexample it reports, is repeatable.
failing := $(protocol_failing) $(pipeline_failing)

$(OUT)/%.c: $(OUT)/%.m
	$(RUMUR) --quiet --threads $(if $(filter $*,$(failing)),1,$(THREADS)) --colour off --deadlock-detection stuttering --pack-state off --output $@ $<

$(OUT)/%.checker: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Run a configuration that must pass
$(OUT)/%.pass: $(OUT)/%.checker
	@echo "model: checking $*"
	@start=$$(date +%s); \
	$< > $(OUT)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states,' $(OUT)/$*.log | tail -1); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(OUT)/$*.log; then \
	  echo "model: $* FAILED after $$seconds s, see $(OUT)/$*.log"; \
	  grep -A2 'error trace for the error' $(OUT)/$*.log; \
	  exit 1; \
	fi; \
	echo "model: $* passed, $$states $$seconds s"
	@touch $@

# Run a configuration that must find its known counterexample
$(OUT)/%.fail: $(OUT)/%.checker
	@echo "model: checking $* for its counterexample"
	@expect='$($*_expect)'; \
	$< > $(OUT)/$*.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF "$$expect" $(OUT)/$*.log; then \
	  echo "model: $* did not report: $$expect (exit $$status), see $(OUT)/$*.log"; \
	  exit 1; \
	fi; \
	echo "model: $* reported as expected: $$expect"; \
	echo "model: trace in $(OUT)/$*.log"
	@touch $@

clean:
	rm -rf $(OUT)

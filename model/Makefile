# Protocol models: generate each verifier, compile it, run it within the time limit

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

RUMUR ?= rumur
CC := cc
CFLAGS := -std=c11 -O2 -mcx16
LIMIT_SECONDS ?= 300
BUILD ?= ../build/model

RUMUR_FLAGS := --pack-state off --set-capacity 268435456 --deadlock-detection stuck --colour off

MODELS := messages pipeline

# each switch set to 0 must give its counterexample
VARIANTS := messages-CREDIT_BEFORE_STEERING messages-EVICT_NEEDS_LISTED \
            pipeline-COMMIT_FORWARD pipeline-CREDIT_BYPASS pipeline-DESC_FORWARD \
            pipeline-WEIGHT_REFUSAL pipeline-RECLAIM_BYPASS pipeline-REGISTERS_AFTER_CLEAR

expect.messages-CREDIT_BEFORE_STEERING := credited message finds no free slot
expect.messages-EVICT_NEEDS_LISTED := eviction takes a message before its arrival notice
expect.pipeline-COMMIT_FORWARD := message both matched and evicted
expect.pipeline-CREDIT_BYPASS := back-to-back updates of one peer see each other
expect.pipeline-DESC_FORWARD := errant release frees a slot
expect.pipeline-WEIGHT_REFUSAL := the caps fit in the slots
expect.pipeline-RECLAIM_BYPASS := release or arrival after a reclaim sees its result
expect.pipeline-REGISTERS_AFTER_CLEAR := weight_sum equals the sum of the weights

.PHONY: all clean
all: $(MODELS:%=$(BUILD)/%.pass) $(VARIANTS:%=$(BUILD)/%.trace)
	@cat $(MODELS:%=$(BUILD)/%.pass) $(VARIANTS:%=$(BUILD)/%.trace.line) > $(BUILD)/summary.txt
	@cat $(BUILD)/summary.txt

$(BUILD):
	mkdir -p $@

# generate, compile and run one model; $1 source, $2 output stem. One thread makes the
# search, and so a variant's trace, the same from run to run.
define run_model
$(RUMUR) $(RUMUR_FLAGS) --threads 1 --output $2.c $1
$(CC) $(CFLAGS) -o $2 $2.c -lpthread
start=$$(date +%s.%N); \
status=0; timeout $(LIMIT_SECONDS) $2 > $2.log 2>&1 || status=$$?; \
echo "$$status $$(awk "BEGIN { print $$(date +%s.%N) - $$start }")" > $2.status; \
if [ $$status -eq 124 ]; then echo "$2: ran past $(LIMIT_SECONDS) s" >&2; exit 1; fi
endef

states_of = $$(grep -o '[0-9]* states, [0-9]* rules fired' $1.log | cut -d' ' -f1,3)
model_of = $(firstword $(subst -, ,$1))
switch_of = $(word 2,$(subst -, ,$1))

$(BUILD)/%.pass: %.m | $(BUILD)
	$(call run_model,$<,$(BUILD)/$*)
	@read status seconds < $(BUILD)/$*.status; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "$*: error found, see $(BUILD)/$*.log" >&2; exit 1; fi; \
	if grep -q 'hit 0 times' $(BUILD)/$*.log; then \
	  grep 'hit 0 times' $(BUILD)/$*.log >&2; exit 1; fi; \
	set -- $(call states_of,$(BUILD)/$*); \
	printf '%-40s %-8s %10s states %10s rules %6.1f s\n' $* pass $$1 $$2 $$seconds > $@

# the variant's counterexample trace is kept as the run's record
$(BUILD)/%.trace: | $(BUILD)
	sed 's/^  $(call switch_of,$*) : 1;/  $(call switch_of,$*) : 0;/' $(call model_of,$*).m > $(BUILD)/$*.m
	grep -q '^  $(call switch_of,$*) : 0;' $(BUILD)/$*.m
	$(call run_model,$(BUILD)/$*.m,$(BUILD)/$*)
	@read status seconds < $(BUILD)/$*.status; \
	if [ $$status -eq 0 ]; then echo "$*: no counterexample" >&2; exit 1; fi; \
	if ! grep -q '$(expect.$*)' $(BUILD)/$*.log; then \
	  echo "$*: counterexample is not '$(expect.$*)'" >&2; exit 1; fi; \
	set -- $(call states_of,$(BUILD)/$*); \
	printf '%-40s %-8s %10s states %10s rules %6.1f s  %s\n' $* trace $$1 $$2 $$seconds '$(expect.$*)' \
	  > $@.line
	sed -n '/error trace/,/End of the error trace/p' $(BUILD)/$*.log > $@

$(foreach variant,$(VARIANTS),$(eval $(BUILD)/$(variant).trace: $(call model_of,$(variant)).m))

clean:
	rm -rf $(BUILD)

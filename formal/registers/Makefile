# Register-command model, checked with rumur
#
#   make            design model, then every recorded counterexample
#   make design     design model only (about two minutes on two threads)

BUILD ?= ../../build/host/formal
THREADS ?= 2
TIME_LIMIT ?= 300
RUMUR_FLAGS = --quiet --threads $(THREADS) --deadlock-detection stuck
CFLAGS = -std=c11 -O2 -mcx16

# variant number and the error its trace must end in
VARIANTS = duplicate_resync no_lifetime no_reply_check no_gap_timeout
duplicate_resync_NUMBER = 1
duplicate_resync_ERROR = command executed twice
no_lifetime_NUMBER = 2
no_lifetime_ERROR = older command executed after a newer one
no_reply_check_NUMBER = 3
no_reply_check_ERROR = host received a cut reply
no_gap_timeout_NUMBER = 4
no_gap_timeout_ERROR = deadlock

.PHONY: all design counterexamples $(addprefix counterexample-,$(VARIANTS))

all: design counterexamples

$(BUILD):
	mkdir -p $@

$(BUILD)/design.m: registers.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	gcc $(CFLAGS) -o $@ $< -lpthread

# The design must finish clean within the time limit
design: $(BUILD)/design.bin
	timeout $(TIME_LIMIT) $< > $(BUILD)/design.log 2>&1; \
	status=$$?; tail -4 $(BUILD)/design.log; \
	if [ $$status -ne 0 ]; then echo "design model FAILED (exit $$status)"; exit 1; fi; \
	grep -q "No error found" $(BUILD)/design.log || { echo "design model FAILED (no result line)"; exit 1; }

counterexamples: $(addprefix counterexample-,$(VARIANTS))

# Each variant must fail, and with its own error
define variant_rule
$(BUILD)/$(1).m: registers.m | $(BUILD)
	sed 's/^  VARIANT: 0;/  VARIANT: $($(1)_NUMBER);/' $$< > $$@
	grep -q '^  VARIANT: $($(1)_NUMBER);' $$@

counterexample-$(1): $(BUILD)/$(1).bin
	timeout $(TIME_LIMIT) $$< > $(BUILD)/$(1).log 2>&1; \
	status=$$$$?; \
	if [ $$$$status -ne 1 ]; then echo "$(1): expected a counterexample, exit $$$$status"; exit 1; fi; \
	grep -A2 "error trace for" $(BUILD)/$(1).log | grep -q "$($(1)_ERROR)" \
	  || { echo "$(1): counterexample is not '$($(1)_ERROR)'"; exit 1; }; \
	echo "$(1): counterexample found as expected ($($(1)_ERROR))"
endef

$(foreach v,$(VARIANTS),$(eval $(call variant_rule,$(v))))

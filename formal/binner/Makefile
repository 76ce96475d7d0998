# Bounded checks of the binner's assertions, then the same checks on planted faults
#
#   make            design, then every planted fault
#   make design     design only (about half a minute)

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/formal/binner
SOURCE := $(ROOT)/rtl/update/sweep_binner.sv
LIMIT ?= 600

# fault name, original text and planted text, separated by @
FAULTS := \
  "no_abort@assign execute_next = pending_next && (!sweep_binning || abort);@assign execute_next = pending_next && !sweep_binning;" \
  "armed_through_execute@else complete_armed <= (accept ? armed_accepted : armed_held) && !execute_next;@else complete_armed <= (accept ? armed_accepted : armed_held);" \
  "moved_on_unlock@moved <= (switch_event && moved) ? differs_seen : differs_next;@moved <= switch_event ? differs_seen : differs_next;" \
  "moved_from_crossing@assign incoming_azimuth = antenna_input.azimuth[AZ_BITS-1:0];@assign incoming_azimuth = antenna.azimuth[AZ_BITS-1:0];" \
  "close_expired_early@close_expired <= (close_wait == (COUNT_BITS + 2)'(CLOSE_WAIT - 1));@close_expired <= (close_wait == (COUNT_BITS + 2)'(CLOSE_WAIT - 2));"

.PHONY: all tools design planted

all: design planted

$(BUILD):
	mkdir -p $@

tools:
	@for tool in sby yosys yosys-smtbmc yices-smt2; do \
	  command -v $$tool > /dev/null || { echo "FAIL binner: $$tool is not installed"; exit 1; }; \
	done

# A pass needs the solver's own PASS verdict, so an error, a time-out or an
# unknown result fails
design: tools | $(BUILD)
	sed -e 's#^\.\./\.\./#$(ROOT)/#' -e 's#^binner_check.sv#$(CURDIR)/binner_check.sv#' binner.sby > $(BUILD)/design.sby
	timeout $(LIMIT) sby -f -d $(BUILD)/design $(BUILD)/design.sby > $(BUILD)/design.log 2>&1 \
	  && grep -q 'DONE (PASS, rc=0)' $(BUILD)/design.log \
	  || { grep -E 'failed assertion|ERROR|DONE' $(BUILD)/design.log | head -4; echo "FAIL binner design"; exit 1; }
	@echo "PASS binner design, depth 48"

# Each planted fault must end in a failed assertion, not in an error
planted: tools | $(BUILD)
	@status=0; for fault in $(FAULTS); do \
	  name=$${fault%%@*}; rest=$${fault#*@}; \
	  mkdir -p $(BUILD)/$$name; \
	  ORIGINAL="$${rest%%@*}" PLANTED="$${rest#*@}" python3 -c 'import os, sys; text = open(sys.argv[1]).read(); \
	    original = os.environ["ORIGINAL"]; assert text.count(original) == 1, original; \
	    open(sys.argv[2], "w").write(text.replace(original, os.environ["PLANTED"]))' \
	    $(SOURCE) $(BUILD)/$$name/sweep_binner.sv || { echo "FAIL $$name: line not found"; status=1; continue; }; \
	  sed -e 's#^\.\./\.\./rtl/update/sweep_binner.sv#$(BUILD)/'$$name'/sweep_binner.sv#' -e 's#^\.\./\.\./#$(ROOT)/#' \
	    -e 's#^binner_check.sv#$(CURDIR)/binner_check.sv#' binner.sby > $(BUILD)/$$name/check.sby; \
	  timeout $(LIMIT) sby -f -d $(BUILD)/$$name/run $(BUILD)/$$name/check.sby > $(BUILD)/$$name/log 2>&1; \
	  if grep -q 'DONE (FAIL' $(BUILD)/$$name/log && grep -q 'failed assertion' $(BUILD)/$$name/log; then \
	    echo "PASS $$name caught: $$(grep -m1 -o 'sweep_binner.sv:[0-9]*' $(BUILD)/$$name/log)"; \
	  else echo "FAIL $$name not caught, see $(BUILD)/$$name/log"; status=1; fi; \
	done; exit $$status

# Model checks of the plane streamer. Every model must finish with no error
# within LIMIT seconds, and every planted variant must end in an error.
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/stream/formal
THREADS ?= 4
LIMIT ?= 600

CC := gcc -O2 -mcx16
SOURCE := $(CURDIR)

# Run sizes of streamer.m. Bus A: 3 rows, rotations modulo 2, two-word
# transfers, two faults per trace. Bus B: 3 rows, rotations modulo 6, one
# fault per trace. Both with valid rows only.
BUS_A := -e 's/^  WITH_B: true;/  WITH_B: false;/' -e 's/^  NAZ: 4;/  NAZ: 3;/' \
         -e 's/^  ROTS: 6;/  ROTS: 2;/' -e 's/^  VISITS: 24;/  VISITS: 6;/' -e 's/^  RESETS: 3; /  RESETS: 2; /' \
         -e 's/^  INVALID_ROWS: true;/  INVALID_ROWS: false;/'
BUS_B := -e 's/^  WITH_A: true;/  WITH_A: false;/' -e 's/^  NAZ: 4;/  NAZ: 3;/' \
         -e 's/^  VISITS: 24;/  VISITS: 18;/' -e 's/^  RESETS: 3; /  RESETS: 1; /' -e 's/^  WORDS: 2;/  WORDS: 1;/' \
         -e 's/^  INVALID_ROWS: true;/  INVALID_ROWS: false;/'

# Run sizes of sequencer.m, all but the last without the normalizer. The
# first with two unlocks or bus A losses per trace and no dropped rows, the
# second with one fault and one dropped row and a queue of one, the third with
# three dropped rows, a queue of two and no faults. The last adds the normalize
# stage, the drain and the clutter bits, with one dropped row and every lane
# run and score write done in one cycle.
LANES_ONLY := -e 's/^  WITH_CLUTTER: true;/  WITH_CLUTTER: false;/' -e 's/^  BUS_B_EVENTS: 3;/  BUS_B_EVENTS: 0;/'
SEQUENCER := $(LANES_ONLY) -e 's/^  DROPS: 3;/  DROPS: 0;/' -e 's/^  QUEUE: 2;/  QUEUE: 1;/'
SEQUENCER_DROP := $(LANES_ONLY) -e 's/^  FAULTS: 2;/  FAULTS: 1;/' -e 's/^  DROPS: 3;/  DROPS: 1;/' \
                  -e 's/^  QUEUE: 2;/  QUEUE: 1;/'
SEQUENCER_QUEUE := $(LANES_ONLY) -e 's/^  FAULTS: 2;/  FAULTS: 0;/'
SEQUENCER_CLUTTER := -e 's/^  FAULTS: 2;/  FAULTS: 0;/' -e 's/^  DROPS: 3;/  DROPS: 1;/' -e 's/^  QUEUE: 2;/  QUEUE: 1;/' \
                     -e 's/^  ONE_STEP_RUN: false;/  ONE_STEP_RUN: true;/'

# Run sizes of mask.m. Both with two load opens. The first with one loss or
# update reset per trace and valid rows only, the second with invalid rows
# and no faults.
MASK := -e 's/^  LOADS: 3; /  LOADS: 2; /' -e 's/^  INVALID_ROWS: true; /  INVALID_ROWS: false; /'
MASK_ROWS := -e 's/^  LOADS: 3; /  LOADS: 2; /' -e 's/^  FAULTS: 1; /  FAULTS: 0; /'

.PHONY: all model planted clean
.DELETE_ON_ERROR:

all: model planted

model: $(BUILD)/bus_a.pass $(BUILD)/bus_b.pass $(BUILD)/sequencer.pass $(BUILD)/sequencer_drop.pass \
       $(BUILD)/sequencer_queue.pass \
       $(BUILD)/sequencer_clutter.pass $(BUILD)/mask.pass $(BUILD)/mask_rows.pass

$(BUILD):
	mkdir -p $@

$(BUILD)/bus_a.m: streamer.m | $(BUILD)
	sed $(BUS_A) $< > $@
	grep -q "^  RESETS: 2;" $@ && grep -q "^  WITH_B: false;" $@

$(BUILD)/bus_b.m: streamer.m | $(BUILD)
	sed $(BUS_B) $< > $@
	grep -q "^  RESETS: 1;" $@ && grep -q "^  WITH_A: false;" $@

$(BUILD)/sequencer.m: sequencer.m | $(BUILD)
	sed $(SEQUENCER) $< > $@
	grep -q "^  DROPS: 0;" $@ && grep -q "^  QUEUE: 1;" $@ && grep -q "^  WITH_CLUTTER: false;" $@

$(BUILD)/sequencer_drop.m: sequencer.m | $(BUILD)
	sed $(SEQUENCER_DROP) $< > $@
	grep -q "^  FAULTS: 1;" $@ && grep -q "^  DROPS: 1;" $@ && grep -q "^  WITH_CLUTTER: false;" $@

$(BUILD)/sequencer_queue.m: sequencer.m | $(BUILD)
	sed $(SEQUENCER_QUEUE) $< > $@
	grep -q "^  FAULTS: 0;" $@ && grep -q "^  QUEUE: 2;" $@ && grep -q "^  WITH_CLUTTER: false;" $@

$(BUILD)/sequencer_clutter.m: sequencer.m | $(BUILD)
	sed $(SEQUENCER_CLUTTER) $< > $@
	grep -q "^  DROPS: 1;" $@ && grep -q "^  WITH_CLUTTER: true;" $@ && grep -q "^  ONE_STEP_RUN: true;" $@

$(BUILD)/mask.m: mask.m | $(BUILD)
	sed $(MASK) $< > $@
	grep -q "^  LOADS: 2; " $@ && grep -q "^  INVALID_ROWS: false; " $@

$(BUILD)/mask_rows.m: mask.m | $(BUILD)
	sed $(MASK_ROWS) $< > $@
	grep -q "^  LOADS: 2; " $@ && grep -q "^  FAULTS: 0; " $@

$(BUILD)/%: $(BUILD)/%.m
	rumur --threads $(THREADS) --output $@.c $<
	$(CC) -o $@ $@.c -lpthread

# A pass needs the verifier's own verdict, so a time-out, a crash or a
# missing line is a failure
$(BUILD)/%.pass: $(BUILD)/%
	@echo "== $*"
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	  grep -E "states, .* rules fired" $(BUILD)/$*.log | tail -1; \
	  if [ $$status -eq 124 ]; then echo "FAIL $*: over $(LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	    grep -E -m1 "failed|error" $(BUILD)/$*.log; echo "FAIL $*"; exit 1; fi
	@echo "PASS $*"
	@touch $@

# Planted variants: each turns one fix off and must be caught. Three fixes
# have no variant because these sizes cannot reach their failure: clearing the
# plane tags of a dropped row in streamer.m (the alias needs a drop in every
# rotation), the tag query before a backtrack read (it needs several drops in
# a trace) and the restart of the lane stage on a clear in sequencer.m
# (RESTART_ON_CLEAR, because at 3 rows a window load matches only an aliased
# version, which needs a drop op in the same trace as a fault).
PLANTED_A := INVALIDATE_AT_ISSUE STALL_SAME_ROW ENTRY_AT_ACCEPT LOST_WITH_CLOSE
PLANTED_B := QUERY_AFTER_READ INVALIDATE_AT_ISSUE
PLANTED_S := EXCLUDE_IN_SERVICE HOLD_GRANT_AT_CLEAR STALL_SAME_ROW
PLANTED_D := CLEAR_BOTH_INVALID
PLANTED_Q := QUEUE_DROPS RECORDS_AHEAD PENDING_AFTER_CHANGE
PLANTED_C := DRAIN_READ_ONLY
PLANTED_M := HOLD_OLD_PAGE ONE_SWITCH REPORT_SLOT_ONLY MARK_ON_LOSS DROP_LATE_WORDS SELECT_LOADED_ONLY \
             OPEN_FREE_ONLY LOSS_EMPTIES OWED_UNTIL_CLOSE LOSS_BEFORE_REOPEN OPEN_AFTER_LOSS_SEEN

planted: $(addprefix $(BUILD)/planted_a_,$(addsuffix .caught,$(PLANTED_A))) \
         $(addprefix $(BUILD)/planted_b_,$(addsuffix .caught,$(PLANTED_B))) \
         $(addprefix $(BUILD)/planted_s_,$(addsuffix .caught,$(PLANTED_S))) \
         $(addprefix $(BUILD)/planted_d_,$(addsuffix .caught,$(PLANTED_D))) \
         $(addprefix $(BUILD)/planted_q_,$(addsuffix .caught,$(PLANTED_Q))) \
         $(addprefix $(BUILD)/planted_c_,$(addsuffix .caught,$(PLANTED_C))) \
         $(addprefix $(BUILD)/planted_m_,$(addsuffix .caught,$(PLANTED_M)))

# A planted copy is named planted_<run>_<fix> and made from its run's copy
PLANTED_RUN_a := bus_a
PLANTED_RUN_b := bus_b
PLANTED_RUN_s := sequencer
PLANTED_RUN_d := sequencer_drop
PLANTED_RUN_q := sequencer_queue
PLANTED_RUN_c := sequencer_clutter
PLANTED_RUN_m := mask

.SECONDEXPANSION:
$(BUILD)/planted_%.m: $(BUILD)/$$(PLANTED_RUN_$$(firstword $$(subst _, ,$$*))).m
	sed 's/^  $(patsubst $(firstword $(subst _, ,$*))_%,%,$*): true;/  $(patsubst $(firstword $(subst _, ,$*))_%,%,$*): false;/' $< > $@
	grep -q "^  $(patsubst $(firstword $(subst _, ,$*))_%,%,$*): false;" $@

$(BUILD)/planted_%.caught: $(BUILD)/planted_%
	@timeout $(LIMIT) $< > $(BUILD)/planted_$*.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^The following is the error trace" $(BUILD)/planted_$*.log; then \
	    echo "caught $*: $$(sed -n '/^The following is the error trace/{n;n;p;q}' $(BUILD)/planted_$*.log | sed 's/^[[:space:]]*//')"; \
	  else echo "FAIL planted $* was not caught (exit $$status)"; exit 1; fi
	@touch $@

clean:
	rm -rf $(BUILD)

# Developer testbench of the SDRAM controller, run at several board round trips
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/stream/tb
PRIMITIVES := $(addprefix $(ROOT)/sim/primitives/,ODDRX1F.v OFS1P3DX.v OFS1P3BX.v IFS1P3DX.v BB.v DELAYG.v)
RTL := $(ROOT)/rtl/sdram/sdram_controller.sv $(PRIMITIVES)
TB := dev_sdram_model.sv sdram_controller_tb.sv
# CROSSING_RTL runs the crossing testbench on another copy of the crossing,
# with BUILD set elsewhere
CROSSING_RTL ?= $(ROOT)/rtl/sdram/sdram_crossing.sv
CROSSING := $(ROOT)/rtl/common/tbd_register_slice.sv $(ROOT)/rtl/common/tbd_bit_sync.sv $(ROOT)/rtl/common/tbd_reset_live.sv \
            $(ROOT)/rtl/common/tbd_block_ram.sv $(ROOT)/rtl/common/tbd_async_fifo.sv $(CROSSING_RTL)
VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -CFLAGS -O2

# Round trip of clock and read data, T_OUT to the parts plus T_IN back. The
# assumed range is 3.6 to 5.4 ns, and the capture window holds from 1.85 to
# 7.15 ns, so the edge cases sit 0.05 ns inside and outside it.
ROUND_TRIP_shortest := -GT_OUT=3.3 -GT_IN=0.3
ROUND_TRIP_longest := -GT_OUT=4.5 -GT_IN=0.9
ROUND_TRIP_first := -GT_OUT=1.6 -GT_IN=0.3
ROUND_TRIP_last := -GT_OUT=6.2 -GT_IN=0.9
ROUND_TRIP_early := -GT_OUT=1.5 -GT_IN=0.3
ROUND_TRIP_late := -GT_OUT=6.3 -GT_IN=0.9
PASSING := shortest longest first last
FAILING := early late
PINS_CASES := turnaround read_stop
CONTROL := $(addprefix $(ROOT)/rtl/common/,tbd_pkg.sv tbd_bit_sync.sv tbd_reset_sync.sv tbd_pulse_sync.sv) \
  $(addprefix $(ROOT)/rtl/control/,clock_reset.sv clock_pll.sv clock_activity.sv link_relock.sv reset_sequencer.sv \
  reset_sdram_monitor.sv) $(ROOT)/sim/primitives/EHXPLLL.v

.PHONY: all $(PASSING) $(FAILING) undrained contention drain crossing sequencer pins $(PINS_CASES) mutants
all: $(PASSING) $(FAILING) undrained contention drain crossing sequencer pins

$(BUILD)/%/run: $(RTL) $(TB)
	mkdir -p $(BUILD)/$*
	$(VERILATOR) --top-module sdram_controller_tb $(ROUND_TRIP_$*) \
	  -Mdir $(BUILD)/$* $(RTL) $(TB) -o run > $(BUILD)/$*.build.log 2>&1 || { tail -20 $(BUILD)/$*.build.log; exit 1; }

$(PASSING): %: $(BUILD)/%/run
	$(BUILD)/$*/run | tee $(BUILD)/$*.log
	grep -q "^PASS" $(BUILD)/$*.log

# A round trip just outside the capture window must be caught
$(FAILING): %: $(BUILD)/%/run
	$(BUILD)/$*/run > $(BUILD)/$*.log
	grep -q "^FAIL" $(BUILD)/$*.log && grep -m3 "ERROR" $(BUILD)/$*.log

# The controller reset without a drain, as before the drain existed, must
# leave a bank open past tRAS max
ROUND_TRIP_undrained := -GDRAIN=0

undrained: %: $(BUILD)/%/run
	$(BUILD)/$*/run > $(BUILD)/$*.log
	grep -q "^FAIL" $(BUILD)/$*.log && grep -m3 "tRAS max" $(BUILD)/$*.log

# Our DQ drivers left on through the reads must be caught as bus contention
# at the pins. The controller is built from a copy whose release flop never
# lets go of the bus.
$(BUILD)/contention/run: $(RTL) $(TB)
	mkdir -p $(BUILD)/contention
	sed 's/launch_release <= {4{!issue_write}};/launch_release <= 4'"'"'h0;/' $(ROOT)/rtl/sdram/sdram_controller.sv \
	  > $(BUILD)/contention/sdram_controller.sv
	grep -q "launch_release <= 4'h0;" $(BUILD)/contention/sdram_controller.sv
	$(VERILATOR) --top-module sdram_controller_tb -Mdir $(BUILD)/contention $(BUILD)/contention/sdram_controller.sv \
	  $(PRIMITIVES) $(TB) -o run > $(BUILD)/contention.build.log 2>&1 || { tail -20 $(BUILD)/contention.build.log; exit 1; }

contention: %: $(BUILD)/%/run
	$(BUILD)/$*/run > $(BUILD)/$*.log
	grep -q "^FAIL" $(BUILD)/$*.log && grep -m3 "bus contention" $(BUILD)/$*.log

# Testbenches of their own top, each with the sources it needs
BENCHES := drain crossing sequencer
TOP_drain := sdram_drain_tb
TOP_crossing := sdram_crossing_tb
TOP_sequencer := row_sequencer_tb
SOURCES_drain := $(RTL) $(CONTROL) dev_sdram_model.sv sdram_drain_tb.sv
SOURCES_crossing := $(RTL) $(CROSSING) dev_sdram_model.sv sdram_crossing_tb.sv
SOURCES_sequencer := $(ROOT)/rtl/common/tbd_pkg.sv $(ROOT)/rtl/common/tbd_block_ram.sv $(ROOT)/rtl/update/pending_queue.sv $(ROOT)/rtl/update/row_sequencer.sv row_sequencer_tb.sv

.SECONDEXPANSION:
$(BENCHES:%=$(BUILD)/%/run): $(BUILD)/%/run: $$(SOURCES_$$*)
	mkdir -p $(BUILD)/$*
	$(VERILATOR) --top-module $(TOP_$*) -Mdir $(BUILD)/$* $(SOURCES_$*) -o run > $(BUILD)/$*.build.log 2>&1 \
	  || { tail -20 $(BUILD)/$*.build.log; exit 1; }

$(BENCHES): %: $(BUILD)/%/run
	$(BUILD)/$*/run | tee $(BUILD)/$*.log
	grep -q "^PASS" $(BUILD)/$*.log

# Both buses at their pins, with the part model of the top-level testbench
PINS := $(RTL) $(CROSSING) $(ROOT)/tb/top/sdram_bus.sv sdram_pins_tb.sv

$(BUILD)/pins/run: $(PINS)
	mkdir -p $(BUILD)/pins
	$(VERILATOR) --top-module sdram_pins_tb -Mdir $(BUILD)/pins $(PINS) -o run > $(BUILD)/pins.build.log 2>&1 \
	  || { tail -20 $(BUILD)/pins.build.log; exit 1; }

$(PINS_CASES): %: $(BUILD)/pins/run
	$(BUILD)/pins/run +case=$* | tee $(BUILD)/$*.log
	grep -q "^PASS" $(BUILD)/$*.log

pins: $(PINS_CASES)

# Planted faults for the pin cases, each on a copy of the tree (several
# minutes, outside CI)
mutants:
	./mutants.sh

# Developer testbench of the SDRAM controller, run at two board delays
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/stream/tb
RTL := $(ROOT)/rtl/sdram/sdram_controller.sv $(ROOT)/sim/primitives/ODDRX1F.v
TB := dev_sdram_model.sv sdram_controller_tb.sv
CROSSING := $(ROOT)/rtl/common/tbd_register_slice.sv $(ROOT)/rtl/common/tbd_bit_sync.sv $(ROOT)/rtl/common/tbd_async_fifo.sv $(ROOT)/rtl/sdram/sdram_crossing.sv
VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -CFLAGS -O2

.PHONY: all zero board crossing sequencer late
all: zero board crossing sequencer late

$(BUILD)/%/run: $(RTL) $(TB)
	mkdir -p $(BUILD)/$*
	$(VERILATOR) --top-module sdram_controller_tb $(if $(filter board,$*),-GT_OUT=2.5 -GT_IN=1.0) \
	  -Mdir $(BUILD)/$* $(RTL) $(TB) -o run > $(BUILD)/$*.build.log 2>&1 || { tail -20 $(BUILD)/$*.build.log; exit 1; }

zero board: %: $(BUILD)/%/run
	$(BUILD)/$*/run | tee $(BUILD)/$*.log
	grep -q "^PASS" $(BUILD)/$*.log

$(BUILD)/crossing/run: $(RTL) $(CROSSING) dev_sdram_model.sv sdram_crossing_tb.sv
	mkdir -p $(BUILD)/crossing
	$(VERILATOR) --top-module sdram_crossing_tb -Mdir $(BUILD)/crossing $(RTL) $(CROSSING) \
	  dev_sdram_model.sv sdram_crossing_tb.sv -o run > $(BUILD)/crossing.build.log 2>&1 \
	  || { tail -20 $(BUILD)/crossing.build.log; exit 1; }

crossing: $(BUILD)/crossing/run
	$(BUILD)/crossing/run | tee $(BUILD)/crossing.log
	grep -q "^PASS" $(BUILD)/crossing.log

$(BUILD)/sequencer/run: $(ROOT)/rtl/update/row_sequencer.sv row_sequencer_tb.sv
	mkdir -p $(BUILD)/sequencer
	$(VERILATOR) --top-module row_sequencer_tb -Mdir $(BUILD)/sequencer $^ -o run > $(BUILD)/sequencer.build.log 2>&1 \
	  || { tail -20 $(BUILD)/sequencer.build.log; exit 1; }

sequencer: $(BUILD)/sequencer/run
	$(BUILD)/sequencer/run | tee $(BUILD)/sequencer.log
	grep -q "^PASS" $(BUILD)/sequencer.log

# A round trip beyond the read capture window must be caught by the data check
$(BUILD)/late/run: $(RTL) $(TB)
	mkdir -p $(BUILD)/late
	$(VERILATOR) --top-module sdram_controller_tb -GT_OUT=5.0 -GT_IN=2.0 \
	  -Mdir $(BUILD)/late $(RTL) $(TB) -o run > $(BUILD)/late.build.log 2>&1 || { tail -20 $(BUILD)/late.build.log; exit 1; }

late: $(BUILD)/late/run
	$(BUILD)/late/run > $(BUILD)/late.log
	grep -q "^FAIL" $(BUILD)/late.log && grep -m3 "ERROR" $(BUILD)/late.log

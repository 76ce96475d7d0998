# Developer testbenches of the binner, normalizer, extractor and packet tee

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/front/tb
RTL := $(ROOT)/rtl
COMMON := $(RTL)/common/tbd_pkg.sv $(RTL)/common/tbd_block_ram.sv $(RTL)/common/tbd_sync_fifo.sv \
          $(RTL)/common/tbd_register_slice.sv
VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2
SEEDS := 1 2 3 4 5
UNITS := sweep_binner clutter_normalizer plot_extractor packet_tee

.PHONY: all lint icarus sweep_binner sweep_binner_cap clutter_normalizer normalizer_mask \
        normalizer_mask_late_clutter plot_extractor scan_limit packet_tee mutants coverage
all: lint icarus sweep_binner clutter_normalizer normalizer_mask plot_extractor scan_limit packet_tee mutants

$(BUILD):
	mkdir -p $@

lint:
	@for unit in $(UNITS); do \
	  verilator --lint-only -Wall $(ROOT)/flow/ooc/front.vlt $(COMMON) $(RTL)/update/$$unit.sv --top-module $$unit || exit 1; \
	  echo "PASS lint $$unit"; \
	done

# The official testbench may run these units in Icarus, so they must elaborate there
icarus: | $(BUILD)
	@for unit in $(UNITS); do \
	  iverilog -g2012 -Wall -Wno-timescale -Wno-sensitivity-entire-vector -o $(BUILD)/$$unit.vvp -s $$unit \
	    $(COMMON) $(RTL)/update/$$unit.sv || exit 1; \
	  echo "PASS icarus $$unit"; \
	done

# Build a testbench from TB, RTL and DEFINES into directory DIR, then run every seed
define run_bench
	$(VERILATOR) $(DEFINES) --top-module $(TB) -Mdir $(BUILD)/$(DIR) -o sim $(COMMON) $(RTL_FILES) $(TB).sv \
	  > $(BUILD)/$(DIR).build.log 2>&1 || { tail -20 $(BUILD)/$(DIR).build.log; exit 1; }
	@for seed in $(SEEDS); do \
	  timeout 900 $(BUILD)/$(DIR)/sim +seed=$$seed > $(BUILD)/$(DIR).$$seed.log 2>&1; \
	  grep -E '^(PASS|FAIL)|^$(TB):' $(BUILD)/$(DIR).$$seed.log | head -4; \
	  grep -q '^PASS $(TB)$$' $(BUILD)/$(DIR).$$seed.log || { echo "FAIL $(DIR) seed $$seed"; exit 1; }; \
	done
endef

sweep_binner: TB = tb_sweep_binner
sweep_binner: DIR = sweep_binner
sweep_binner: RTL_FILES = $(RTL)/update/sweep_binner.sv
sweep_binner: | $(BUILD)
	$(run_bench)

# Sweeps past the cap of eight at full rate, a known miss of today's binner
sweep_binner_cap: TB = tb_sweep_binner
sweep_binner_cap: DIR = sweep_binner_cap
sweep_binner_cap: DEFINES = -DFULL_RATE_CAP_CASE
sweep_binner_cap: RTL_FILES = $(RTL)/update/sweep_binner.sv
sweep_binner_cap: SEEDS = 1 2
sweep_binner_cap: | $(BUILD)
	$(run_bench)

clutter_normalizer: TB = tb_clutter_normalizer
clutter_normalizer: DIR = clutter_normalizer
clutter_normalizer: RTL_FILES = $(RTL)/update/clutter_normalizer.sv
clutter_normalizer: | $(BUILD)
	$(run_bench)

normalizer_mask: TB = tb_normalizer_mask
normalizer_mask: DIR = normalizer_mask
normalizer_mask: RTL_FILES = $(RTL)/update/clutter_normalizer.sv
normalizer_mask: | $(BUILD)
	$(run_bench)

# Late words of a clutter read given up by the time-out
normalizer_mask_late_clutter: TB = tb_normalizer_mask
normalizer_mask_late_clutter: DIR = normalizer_mask_late_clutter
normalizer_mask_late_clutter: DEFINES = -DLATE_CLUTTER_CASE
normalizer_mask_late_clutter: RTL_FILES = $(RTL)/update/clutter_normalizer.sv
normalizer_mask_late_clutter: SEEDS = 1 2
normalizer_mask_late_clutter: | $(BUILD)
	$(run_bench)

plot_extractor: TB = tb_plot_extractor
plot_extractor: DIR = plot_extractor
plot_extractor: RTL_FILES = $(RTL)/update/plot_extractor.sv
plot_extractor: | $(BUILD)
	$(run_bench)

scan_limit: TB = tb_plot_extractor
scan_limit: DIR = scan_limit
scan_limit: DEFINES = -DSCAN_LIMIT_CASE
scan_limit: RTL_FILES = $(RTL)/update/plot_extractor.sv
scan_limit: SEEDS = 1 2
scan_limit: | $(BUILD)
	$(run_bench)

packet_tee: TB = tb_packet_tee
packet_tee: DIR = packet_tee
packet_tee: RTL_FILES = $(RTL)/update/packet_tee.sv
packet_tee: | $(BUILD)
	$(run_bench)

# Each testbench must fail on a copy of its unit with one planted fault
mutants: | $(BUILD)
	$(ROOT)/tb/dev/front/mutants.sh $(BUILD)/mutants

# Line coverage of each unit by its own testbench, seed 1
coverage: | $(BUILD)
	@for pair in sweep_binner:tb_sweep_binner clutter_normalizer:tb_clutter_normalizer \
	             plot_extractor:tb_plot_extractor packet_tee:tb_packet_tee; do \
	  unit=$${pair%%:*}; bench=$${pair##*:}; directory=$(BUILD)/coverage_$$unit; \
	  $(VERILATOR) --coverage-line --top-module $$bench -Mdir $$directory -o sim $(COMMON) \
	    $(RTL)/update/$$unit.sv $$bench.sv > $$directory.build.log 2>&1 || exit 1; \
	  $$directory/sim +seed=1 +verilator+coverage+file+$$directory/coverage.dat > $$directory.log 2>&1; \
	  grep -q "^PASS $$bench$$" $$directory.log || { echo "FAIL coverage run of $$bench"; exit 1; }; \
	  rm -rf $$directory/annotated; \
	  verilator_coverage --annotate-all --annotate $$directory/annotated --annotate-min 1 $$directory/coverage.dat > /dev/null || exit 1; \
	  python3 $(ROOT)/tb/dev/front/line_coverage.py $$directory/annotated/$$unit.sv || exit 1; \
	done

# Testbenches of the integrator

ROOT := $(abspath ..)
BUILD ?= $(ROOT)/build/tb
SIM ?= verilator
AZ_BITS ?= 5
RANGE_BITS ?= 8
CONTROL_HZ ?= 50000
# The boot timeout in seconds, scaled by CONTROL_HZ like every control time,
# so 2 gives 2 ms of simulation
BOOT_TIMEOUT_S ?= 2
# golden or update, the image that the boot flash holds at each address
IMAGE ?= golden

RTL_SOURCES := $(addprefix $(ROOT)/,$(shell $(ROOT)/flow/sources.sh))

# The netlist run puts the synthesized netlist in place of the RTL
NETLIST_SOURCES ?=
ifeq ($(NETLIST_SOURCES),)
RTL := $(RTL_SOURCES)
else
RTL := $(NETLIST_SOURCES)
endif
PACKAGE := $(ROOT)/rtl/common/tbd_pkg.sv
PRIMITIVES := $(wildcard $(ROOT)/sim/primitives/*.v)
BOARD := $(addprefix $(ROOT)/tb/top/,link_transmitter.sv antenna_driver.sv rgmii_phy.sv sdram_bus.sv spi_flash.sv)
MODEL := $(BUILD)/model/tbd_model

# Behavioural testbench code trips the lint and style groups by design, so
# only errors stop a testbench build. The RTL is linted on its own.
VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O2
ICARUS := iverilog -g2012

UNITS := board_models block_ram async_fifo sync_fifo register_slice bus_sync counter_bank antenna_sync register_bus lane_array

.PHONY: all unit unit-until-fail top model lanes boot-cases update-cases host-cases release full-grid full-grid-preload coverage netlist \
        netlist-smoke four-state \
        $(addprefix unit-,$(UNITS))
.DELETE_ON_ERROR:

all: unit

# Same lock as tests/run_case.sh, for runs side by side
$(MODEL): $(wildcard $(ROOT)/model/*.cpp $(ROOT)/model/*.h)
	mkdir -p $(ROOT)/build/tb
	flock $(ROOT)/build/tb/build.lock $(MAKE) -C $(ROOT)/model BUILD=$(BUILD)/model

model: $(MODEL)

# Unit testbenches, each run even when an earlier one fails
unit:
	@failed=0; for unit in $(UNITS); do \
	  $(MAKE) --no-print-directory unit-$$unit || failed=$$((failed + 1)); \
	done; \
	echo "unit testbenches: $$(( $(words $(UNITS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# The planted-fault check stops at the first unit that fails. The stream
# testbench of the async FIFO runs as a CI stage of its own.
unit-until-fail:
	@for unit in $(UNITS); do \
	  $(MAKE) --no-print-directory unit-$$unit || exit 1; \
	done

# Unit testbenches find the modules they need by file name in the RTL
# folders, so a unit in progress elsewhere does not stop them
PACKAGES := $(filter %_pkg.sv,$(RTL))
LIBRARIES := $(addprefix -y ,$(sort $(dir $(RTL))) $(ROOT)/sim/primitives) +libext+.sv+.v
SOURCES_board_models := $(BOARD)

$(BUILD)/unit/%/run: $(ROOT)/tb/unit/%_tb.sv $(RTL) $(PRIMITIVES) $(BOARD) | $(BUILD)/unit
	$(VERILATOR) --top-module $*_tb -Mdir $(BUILD)/unit/$* $(LIBRARIES) $(PACKAGES) $(SOURCES_$*) $< -o run \
	  > $(BUILD)/unit/$*.build.log 2>&1 || { tail -20 $(BUILD)/unit/$*.build.log; exit 1; }

$(BUILD)/unit:
	mkdir -p $@

unit-board_models unit-async_fifo unit-sync_fifo unit-async_fifo_stream unit-register_slice unit-bus_sync unit-counter_bank unit-antenna_sync unit-register_bus: unit-%: | $(BUILD)/unit
	@$(MAKE) --no-print-directory $(BUILD)/unit/$*/run
	@echo "== $*"
	@cd $(BUILD)/unit && ./$*/run > $*.log 2>&1; status=$$?; grep -E "FAIL|passed|ERROR|Error" $*.log; exit $$status

# The block RAM wrapper runs twice, as its behavioural memory and as the
# DP16KD tiles that synthesis gets, on the DP16KD model
BLOCK_RAM_TB := $(ROOT)/sim/primitives/test/block_ram_tb.sv $(ROOT)/rtl/common/tbd_block_ram.sv

unit-block_ram: $(BLOCK_RAM_TB) $(ROOT)/sim/primitives/DP16KD.v | $(BUILD)/unit
	@echo "== block_ram"
	@$(ICARUS) -s block_ram_tb -o $(BUILD)/unit/block_ram.vvp $(BLOCK_RAM_TB)
	@$(ICARUS) -s block_ram_tb -DSYNTHESIS -DDP16KD_MODEL -o $(BUILD)/unit/block_ram_tiles.vvp $(BLOCK_RAM_TB) \
	  $(ROOT)/sim/primitives/DP16KD.v
	@cd $(BUILD)/unit && vvp -n block_ram.vvp > block_ram.log 2>&1 && vvp -n block_ram_tiles.vvp >> block_ram.log 2>&1; \
	  status=$$?; grep -E "FAIL|passed|ERROR|Error" block_ram.log; \
	  test $$status -eq 0 && test $$(grep -c "block_ram_tb: [0-9]* passed, 0 failed" block_ram.log) -eq 2

# Lane vectors come from the model's lanes scene
LANE_ROWS ?= 1000
LANE_DIR := $(BUILD)/lanes

$(LANE_DIR)/index.txt: $(MODEL) $(ROOT)/tests/cases/lanes.scene
	rm -rf $(LANE_DIR)
	$(MODEL) lanes $(ROOT)/tests/cases/lanes.scene $(LANE_DIR)

lanes: $(LANE_DIR)/index.txt

unit-lane_array: $(LANE_DIR)/index.txt | $(BUILD)/unit
	@$(MAKE) --no-print-directory $(BUILD)/unit/lane_array/run
	@echo "== lane_array"
	@cd $(BUILD)/unit && ./lane_array/run +vectors=$(LANE_DIR) +rows=$(LANE_ROWS) > lane_array.log 2>&1; \
	  status=$$?; grep -E "FAIL|passed|ERROR|Error" lane_array.log; exit $$status

# Pin-level testbench, one build per simulator, grid and image
GOLDEN := $(if $(filter golden,$(IMAGE)),1,$(if $(filter update,$(IMAGE)),0,$(error IMAGE is golden or update)))
TOP_DIR := $(BUILD)/top_$(SIM)_$(AZ_BITS)_$(RANGE_BITS)$(if $(filter update,$(IMAGE)),_update)
TOP_SOURCES := $(RTL) $(PRIMITIVES) $(BOARD) $(ROOT)/tb/top/tb_top.sv
TOP_PARAMETERS := -GAZ_BITS=$(AZ_BITS) -GRANGE_BITS=$(RANGE_BITS) -GCONTROL_HZ=$(CONTROL_HZ) -GGOLDEN=$(GOLDEN) \
  -GBOOT_TIMEOUT_S=$(BOOT_TIMEOUT_S)
VERILATOR_TOP_FLAGS ?=

top: $(TOP_DIR)/tb_top

$(TOP_DIR)/tb_top: $(TOP_SOURCES)
	mkdir -p $(TOP_DIR)
ifeq ($(SIM),icarus)
	$(ICARUS) -s tb_top -DUSRMCLK_NET=tb_top.flash_clock $(filter -D% -I%,$(VERILATOR_TOP_FLAGS)) -Ptb_top.AZ_BITS=$(AZ_BITS) -Ptb_top.RANGE_BITS=$(RANGE_BITS) \
	  -Ptb_top.CONTROL_HZ=$(CONTROL_HZ) -Ptb_top.GOLDEN=$(GOLDEN) -Ptb_top.BOOT_TIMEOUT_S=$(BOOT_TIMEOUT_S) \
	  -o $@ $(TOP_SOURCES) > $(TOP_DIR)/build.log 2>&1 || { tail -30 $(TOP_DIR)/build.log; exit 1; }
else
	$(VERILATOR) $(VERILATOR_TOP_FLAGS) --top-module tb_top +define+USRMCLK_NET=tb_top.flash_clock $(TOP_PARAMETERS) \
	  -Mdir $(TOP_DIR)/obj $(TOP_SOURCES) -o ../tb_top > $(TOP_DIR)/build.log 2>&1 || { tail -30 $(TOP_DIR)/build.log; exit 1; }
endif

# Scenes of the coverage run. The boot scenes also run in CI.
BOOT_CASES := boot flash pll_loss
MASK_CASES := mask_load mask_refused mask_resets mask_north mask_pll_loss coast mask_preload mask_loss_waiting \
  mask_pll_waiting mask_two_switches mask_switch_none mask_host mask_host_stream mask_host_control mask_overrun
# Packets around update resets, overruns and VIDEO_SHIFT writes
UPDATE_CASES := update_cut update_overrun update_video_shift update_reopen update_first_row
# Receive ring, ARP, RX_ER, register ranges and a port whose link is down
HOST_CASES := host_ring host_arp host_preamble host_ranges host_link_down host_rxc_stop
CASES := smoke north commands disrupt resets $(BOOT_CASES) $(MASK_CASES) $(UPDATE_CASES) $(HOST_CASES)

boot-cases: $(MODEL)
	$(ROOT)/tests/run_case.sh $(BOOT_CASES)

update-cases: $(MODEL)
	$(ROOT)/tests/run_case.sh $(UPDATE_CASES)

host-cases: $(MODEL)
	$(ROOT)/tests/run_case.sh $(HOST_CASES)

# Release runs, outside CI, meant for make -j

release: full-grid full-grid-preload coverage netlist-smoke four-state

full-grid: $(MODEL)
	$(ROOT)/tb/top/full_grid.sh

# Full grid from the model's stores after three scans, with plots
full-grid-preload: $(MODEL)
	CASE_TIMEOUT=$${CASE_TIMEOUT:-7200} $(ROOT)/tests/run_case.sh $(ROOT)/tests/cases/release/full_grid_preload.scene

COVERAGE_DIR := $(BUILD)/coverage

# Coverage is merged over every case, and a failing case still counts here.
# A boot scene leaves one file for each configuration. The cases run
# COVERAGE_JOBS at a time and share one locked build.
COVERAGE_JOBS ?= 4
coverage:
	rm -rf $(COVERAGE_DIR)/cases $(COVERAGE_DIR)/annotated $(COVERAGE_DIR)/inputs.txt
	-printf '%s\n' $(CASES) | VERILATOR_TOP_FLAGS=--coverage-line BUILD_TB=$(COVERAGE_DIR) \
	  xargs -P $(COVERAGE_JOBS) -n 1 $(ROOT)/tests/run_case.sh
	@for case in $(CASES); do \
	  dir=$(COVERAGE_DIR)/cases/$$case; \
	  folders=$$dir; \
	  [ -f $$dir/boots.txt ] && folders=$$(awk -v dir=$$dir '{ print dir "/" $$3 }' $$dir/boots.txt); \
	  for folder in $$folders; do \
	    [ -f $$folder/coverage.dat ] || { echo "FAIL no coverage data in $$folder"; exit 1; }; \
	    echo $$folder/coverage.dat >> $(COVERAGE_DIR)/inputs.txt; \
	  done; \
	done
	verilator_coverage --write $(COVERAGE_DIR)/merged.dat $$(cat $(COVERAGE_DIR)/inputs.txt)
	verilator_coverage --annotate-all --annotate-min 1 --annotate $(COVERAGE_DIR)/annotated $(COVERAGE_DIR)/merged.dat
	python3 $(ROOT)/tb/top/coverage_report.py $(COVERAGE_DIR)/annotated $(ROOT)/rtl 90

# The netlist is synthesized at the testbench grid. Icarus cannot parse the
# RTL (inside, named structure literals), so the four-state run uses the
# netlist too.
NETLIST_DIR := $(BUILD)/netlist
NETLIST := $(NETLIST_DIR)/tbd_top_netlist.v
# Tristate buffers on the inout pins stay generic cells, modelled by simcells.v
CELLS := $(ROOT)/sim/primitives/netlist/yosys_cells.v $(shell yosys-config --datdir)/simcells.v
NETLIST_RUN := NETLIST_SOURCES="$(PACKAGE) $(NETLIST) $(CELLS)" \
  VERILATOR_TOP_FLAGS="-DNETLIST -I$(shell yosys-config --datdir)/lattice"

# Only the outer make synthesizes, the runs inside take the netlist as it is
ifeq ($(NETLIST_SOURCES),)
$(NETLIST): $(RTL_SOURCES)
	mkdir -p $(NETLIST_DIR)
	yosys -q -l $(NETLIST_DIR)/synth.log -p "read_slang -D SYNTHESIS -v $(shell yosys-config --datdir)/ecp5/cells_bb.v \
	  $(RTL_SOURCES) --top tbd_top -G AZ_BITS=$(AZ_BITS) -G RANGE_BITS=$(RANGE_BITS) -G CONTROL_HZ=$(CONTROL_HZ); \
	  synth_ecp5 -nowidelut -top tbd_top; write_verilog -noattr $@"
endif

# The 36-bit pseudo-dual-port mode of the DP16KD model is checked before any
# netlist run, once against the documented port layout and once against a
# probe memory that synth_ecp5 maps onto that mode
PRIMITIVE_TEST := $(ROOT)/sim/primitives/test
PROBE := $(NETLIST_DIR)/pdp_probe_netlist.v

$(PROBE): $(PRIMITIVE_TEST)/pdp_probe.sv
	mkdir -p $(NETLIST_DIR)
	yosys -q -l $(NETLIST_DIR)/pdp_probe.log -p "read_slang $< --top pdp_probe; synth_ecp5 -nowidelut -top pdp_probe; \
	  rename pdp_probe pdp_probe_netlist; write_verilog -noattr $@"

netlist: $(NETLIST) $(PROBE)
	$(ICARUS) -s dp16kd_pdp_tb -o $(NETLIST_DIR)/dp16kd_pdp_tb.vvp $(ROOT)/sim/primitives/DP16KD.v \
	  $(PRIMITIVE_TEST)/dp16kd_pdp_tb.sv
	vvp -n $(NETLIST_DIR)/dp16kd_pdp_tb.vvp | tee $(NETLIST_DIR)/dp16kd_pdp_tb.log
	grep -q "dp16kd_pdp_tb: [0-9]* passed, 0 failed" $(NETLIST_DIR)/dp16kd_pdp_tb.log
	$(ICARUS) -s pdp_probe_tb -o $(NETLIST_DIR)/pdp_probe_tb.vvp $(ROOT)/sim/primitives/DP16KD.v $(PROBE) \
	  $(PRIMITIVE_TEST)/pdp_probe.sv $(PRIMITIVE_TEST)/pdp_probe_tb.sv
	vvp -n $(NETLIST_DIR)/pdp_probe_tb.vvp | tee $(NETLIST_DIR)/pdp_probe_tb.log
	grep -q "pdp_probe_tb: [0-9]* passed, 0 failed" $(NETLIST_DIR)/pdp_probe_tb.log

netlist-smoke: netlist
	$(NETLIST_RUN) BUILD_TB=$(NETLIST_DIR) $(ROOT)/tests/run_case.sh smoke

# From power-up to a few microseconds after the last reset release
FOUR_STATE_NS ?= 60000

four-state: netlist
	$(ROOT)/tb/top/four_state.sh $(NETLIST) $(BUILD)/four_state $(FOUR_STATE_NS)

# Developer testbenches of the clock, reset, link and antenna units

ROOT ?= $(abspath ../../..)
BUILD ?= $(ROOT)/build/infra
PRIMITIVES := $(wildcard $(ROOT)/sim/primitives/*.v)
COMMON := $(ROOT)/rtl/common/tbd_pkg.sv $(filter-out $(ROOT)/rtl/common/tbd_pkg.sv,$(wildcard $(ROOT)/rtl/common/*.sv))
IVERILOG := iverilog -g2012 -Wall -Wno-timescale -Wno-implicit-dimensions
REJECTS := MULT_C_REGISTER MULT_SHIFT PLL_VCO CLKDIVF DELAYF DELAYG OSCG DP16KD_WIDTH DP16KD_MUX

.PHONY: all primitives primitives_verilator reject clock_reset link link_netlist antenna mutants \
        link_eye link_eye_sweep link_eye_fixed
all: primitives reject clock_reset link antenna link_eye

$(BUILD):
	mkdir -p $@

primitives: | $(BUILD)
	$(IVERILOG) -DUSRMCLK_NET=tb_primitives.flash_clk -o $(BUILD)/tb_primitives.vvp tb_primitives.sv $(PRIMITIVES)
	vvp -n $(BUILD)/tb_primitives.vvp | tee $(BUILD)/tb_primitives.log
	grep -q '^PASS tb_primitives' $(BUILD)/tb_primitives.log

# Every unsupported setting must end the simulation with an error
reject: | $(BUILD)
	@for case in $(REJECTS); do \
	  $(IVERILOG) -DREJECT_$$case -o $(BUILD)/reject_$$case.vvp tb_primitive_reject.sv $(PRIMITIVES) || exit 1; \
	  if vvp -n $(BUILD)/reject_$$case.vvp > $(BUILD)/reject_$$case.log 2>&1; then \
	    echo "FAIL $$case was accepted"; exit 1; fi; \
	  grep -q FATAL $(BUILD)/reject_$$case.log || { echo "FAIL $$case ended without FATAL"; exit 1; }; \
	  echo "PASS $$case rejected"; \
	done

CLOCK_RESET_RTL := $(ROOT)/rtl/common/tbd_pkg.sv $(ROOT)/rtl/common/tbd_bit_sync.sv $(ROOT)/rtl/common/tbd_reset_sync.sv \
  $(ROOT)/rtl/common/tbd_pulse_sync.sv $(wildcard $(ROOT)/rtl/control/clock_*.sv) \
  $(wildcard $(ROOT)/rtl/control/reset_*.sv) $(ROOT)/rtl/control/link_relock.sv

clock_reset: | $(BUILD)
	$(IVERILOG) -o $(BUILD)/tb_clock_reset.vvp tb_clock_reset.sv close_checker.sv $(CLOCK_RESET_RTL) $(PRIMITIVES)
	vvp -n $(BUILD)/tb_clock_reset.vvp | tee $(BUILD)/tb_clock_reset.log
	grep -q '^PASS tb_clock_reset' $(BUILD)/tb_clock_reset.log

LINK_RTL := $(ROOT)/rtl/common/tbd_pkg.sv $(ROOT)/rtl/common/tbd_block_ram.sv $(ROOT)/rtl/common/tbd_sync_fifo.sv $(ROOT)/rtl/common/tbd_reset_sync.sv \
  $(wildcard $(ROOT)/rtl/link/*.sv)

# Icarus only prints a failed RTL assertion, so its ERROR line fails the run
link: | $(BUILD)
	$(IVERILOG) -o $(BUILD)/tb_link.vvp $(LINK_RTL) tb_link.sv $(PRIMITIVES)
	vvp -n $(BUILD)/tb_link.vvp | tee $(BUILD)/tb_link.log
	grep -q '^PASS tb_link' $(BUILD)/tb_link.log
	! grep -q '^ERROR' $(BUILD)/tb_link.log

# Eye centring of the link receiver. Icarus runs it, because the DELAYF
# model delays with nonblocking assignments, which Verilator does not apply
# to the 25 ps noise pulses of the transmitter. A case is named by its eye
# width, skew and optional extra skew of lane 1 in ps, each case is built
# with its own parameters, and the cases run side by side.
EYE_SOURCES := $(ROOT)/rtl/common/tbd_pkg.sv tb_link_eye.sv $(ROOT)/tb/top/link_transmitter.sv \
  $(filter-out %tbd_pkg.sv,$(LINK_RTL)) $(PRIMITIVES)
EYE_SKEWS := 0000 0150 0300 0450 0600 0750 0900 1050 1200 1350 1500 1650 1800 1950 2100 2250
EYE_WIDE := $(addprefix e1200-s,$(EYE_SKEWS))
EYE_CI := e1200-s0000 e1200-s1050 e0250-s0500
EYE_SWEEP := $(EYE_WIDE) e0600-s0300 e0600-s0900 e0600-s1500 e0600-s2200 e0450-s0700 e1200-s0300-l1000 \
  e0350-s0700 e0250-s0000 e0250-s1000
JOBS ?= 3
EYE_CASES ?= $(EYE_CI)
EYE_ATTEMPTS ?= 2
# fixed runs today's receiver, which has no EYE_* parameters
EYE_RECEIVER ?= centred
EYE_DIR := $(BUILD)/link_eye-$(EYE_RECEIVER)
EYE_FLAGS ?=

eye_field = $(patsubst $(1)%,%,$(filter $(1)%,$(subst -, ,$(2))))

eye-case-%: | $(BUILD)
	@mkdir -p $(EYE_DIR)
	@{ $(IVERILOG) $(if $(filter fixed,$(EYE_RECEIVER)),-DFIXED_DELAY_RECEIVER) $(EYE_FLAGS) \
	    -Ptb_link_eye.EYE_PS=$(call eye_field,e,$*) -Ptb_link_eye.SKEW_PS=$(call eye_field,s,$*) \
	    -Ptb_link_eye.LANE_SKEW_PS=$(or $(call eye_field,l,$*),0) -Ptb_link_eye.ATTEMPTS=$(EYE_ATTEMPTS) \
	    -o $(EYE_DIR)/$*.vvp $(EYE_SOURCES) && timeout 3600 vvp -n $(EYE_DIR)/$*.vvp; } > $(EYE_DIR)/$*.log 2>&1 || true

# Every case runs, and each one without a PASS line counts as failed
link_eye: | $(BUILD)
	@rm -rf $(EYE_DIR)
	@$(MAKE) --no-print-directory -j$(JOBS) $(addprefix eye-case-,$(EYE_CASES))
	@passed=0; failed=0; for case in $(EYE_CASES); do \
	  if grep -q '^PASS tb_link_eye' $(EYE_DIR)/$$case.log; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	  grep -h -E '^(PASS|FAIL) ' $(EYE_DIR)/$$case.log || echo "FAIL $$case: no result, see $(EYE_DIR)/$$case.log"; \
	done; \
	echo "tb_link_eye $(EYE_RECEIVER): $$passed passed, $$failed failed"; test $$failed -eq 0

link_eye_sweep:
	@$(MAKE) --no-print-directory link_eye EYE_CASES="$(EYE_SWEEP)"

# Today's fixed delay against the wide eye, which must fail at some skews
link_eye_fixed:
	@$(MAKE) --no-print-directory link_eye EYE_CASES="$(EYE_WIDE)" EYE_RECEIVER=fixed

ANTENNA_RTL := $(ROOT)/rtl/common/tbd_pkg.sv $(ROOT)/rtl/common/tbd_bit_sync.sv $(ROOT)/rtl/control/antenna_sync.sv

antenna: | $(BUILD)
	$(IVERILOG) -o $(BUILD)/tb_antenna.vvp $(ANTENNA_RTL) tb_antenna.sv
	vvp -n $(BUILD)/tb_antenna.vvp | tee $(BUILD)/tb_antenna.log
	grep -q '^PASS tb_antenna' $(BUILD)/tb_antenna.log

mutants:
	./mutants.sh

# The link testbench again on the synthesized netlist, which also exercises
# the primitive models the way Yosys instantiates them
YOSYS_DATA := $(shell yosys-config --datdir)

link_netlist: | $(BUILD)
	cd $(ROOT) && yosys -q -l $(BUILD)/link_netlist.log -p "read_slang -D SYNTHESIS -v $(YOSYS_DATA)/ecp5/cells_bb.v \
	  $(filter-out %tbd_reset_sync.sv,$(LINK_RTL)) --top link_receiver; synth_ecp5 -top link_receiver; \
	  write_verilog -noattr $(BUILD)/link_receiver_netlist.v"
	$(IVERILOG) -DNETLIST -I$(YOSYS_DATA)/lattice -o $(BUILD)/tb_link_netlist.vvp $(ROOT)/rtl/common/tbd_pkg.sv tb_link.sv \
	  $(ROOT)/rtl/common/tbd_reset_sync.sv \
	  $(BUILD)/link_receiver_netlist.v $(ROOT)/sim/primitives/netlist/yosys_cells.v $(PRIMITIVES)
	vvp -n $(BUILD)/tb_link_netlist.vvp | tee $(BUILD)/tb_link_netlist.log
	grep -q '^PASS tb_link' $(BUILD)/tb_link_netlist.log

# The same primitive testbench under Verilator, for testbenches that use it
primitives_verilator: | $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DUSRMCLK_NET=tb_primitives.flash_clk \
	  --top-module tb_primitives -Mdir $(BUILD)/verilator_primitives -o tb_primitives \
	  tb_primitives.sv $(PRIMITIVES) > $(BUILD)/verilator_primitives.log 2>&1
	$(BUILD)/verilator_primitives/tb_primitives | tee $(BUILD)/tb_primitives_verilator.log
	grep -q '^PASS tb_primitives' $(BUILD)/tb_primitives_verilator.log

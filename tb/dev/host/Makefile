# Developer testbenches of the Ethernet ports, register bus and boot control
#
#   make            every testbench, each run even when an earlier one fails
#   make <name>     one of: register_bus eth_port boot_control flash_page mask_page host mdio_phy mdio
#                   mask_control mask_control_product
#   ./mutants.sh    plants faults in copies and requires each to be caught

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/host/tb
PRIMITIVES := $(wildcard $(ROOT)/sim/primitives/*.v)
COMMON := $(ROOT)/rtl/common/tbd_pkg.sv $(ROOT)/rtl/common/tbd_bit_sync.sv $(ROOT)/rtl/common/tbd_reset_live.sv \
          $(ROOT)/rtl/common/tbd_bus_sync.sv $(ROOT)/rtl/common/tbd_pulse_sync.sv $(ROOT)/rtl/common/tbd_block_ram.sv \
          $(ROOT)/rtl/common/tbd_async_fifo.sv
ETH := $(ROOT)/rtl/eth/eth_pkg.sv $(filter-out %_pkg.sv,$(wildcard $(ROOT)/rtl/eth/*.sv))
FLASH := $(ROOT)/tb/top/spi_flash.sv

# Testbench code trips the lint and style groups, so only errors stop a build
JOBS ?= 4
VERILATOR := verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -CFLAGS -O2

TESTS := register_bus eth_port boot_control flash_page mask_page host mdio_phy mdio mask_control mask_control_product

register_bus_SOURCES := $(COMMON) $(ROOT)/rtl/control/register_bus.sv
eth_port_SOURCES := $(COMMON) $(ETH) $(PRIMITIVES)
boot_control_SOURCES := $(COMMON) $(ROOT)/rtl/control/boot_control.sv $(PRIMITIVES) $(FLASH)
flash_page_SOURCES := $(COMMON) $(ROOT)/rtl/control/register_bus.sv $(ROOT)/rtl/control/boot_control.sv \
                      $(PRIMITIVES) $(FLASH)
mask_page_SOURCES := $(COMMON) $(ROOT)/rtl/control/register_bus.sv $(ROOT)/rtl/control/mask_control.sv
host_SOURCES := $(COMMON) $(ETH) $(ROOT)/rtl/control/register_bus.sv $(ROOT)/rtl/control/boot_control.sv host_phy.sv \
                $(PRIMITIVES) $(FLASH)
mdio_phy_SOURCES := $(ROOT)/tb/top/mdio_phy.sv
mask_control_SOURCES := $(COMMON) $(ROOT)/rtl/control/mask_control.sv
mask_control_product_SOURCES := $(mask_control_SOURCES)
mask_control_product_FLAGS := -GAZ_BITS=11 -GRANGE_BITS=10

# The MDIO testbench drives the whole image at its pins
IMAGE := $(addprefix $(ROOT)/,$(shell $(ROOT)/flow/sources.sh))
mdio_SOURCES := $(IMAGE) $(PRIMITIVES) host_phy.sv $(FLASH) $(ROOT)/tb/top/mdio_phy.sv
mdio_FLAGS := +define+USRMCLK_NET=tb_mdio.flash_clock

.PHONY: all $(TESTS)
.DELETE_ON_ERROR:

all:
	@failed=0; for test in $(TESTS); do \
	  $(MAKE) --no-print-directory $$test || failed=$$((failed + 1)); \
	done; \
	echo "host testbenches: $$(( $(words $(TESTS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# SUBSTITUTE="original=copy ..." builds with planted or older copies of
# files (mutants.sh)
SUBSTITUTE ?=
replace = $(patsubst $(word 1,$(subst =, ,$(2))),$(word 2,$(subst =, ,$(2))),$(1))
substitute = $(if $(2),$(call substitute,$(call replace,$(1),$(firstword $(2))),$(wordlist 2,$(words $(2)),$(2))),$(1))

$(BUILD)/%/run: tb_%.sv
	@mkdir -p $(BUILD)
	@test -n "$(strip $(PRIMITIVES))" || { echo "no primitive models in sim/primitives"; exit 1; }
	$(VERILATOR) $($*_FLAGS) --top-module tb_$* -Mdir $(BUILD)/$* $(call substitute,$($*_SOURCES),$(SUBSTITUTE)) $< -o run \
	  > $(BUILD)/$*.build.log 2>&1 \
	  || { tail -20 $(BUILD)/$*.build.log; exit 1; }

# The mask unit runs again at the product grid from the same testbench
$(BUILD)/mask_control_product/run: tb_mask_control.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) $(mask_control_product_FLAGS) --top-module tb_mask_control -Mdir $(BUILD)/mask_control_product \
	  $(call substitute,$(mask_control_product_SOURCES),$(SUBSTITUTE)) $< -o run \
	  > $(BUILD)/mask_control_product.build.log 2>&1 \
	  || { tail -20 $(BUILD)/mask_control_product.build.log; exit 1; }

# A test passes only on its own PASS line
$(TESTS): %: $(BUILD)/%/run
	@$(BUILD)/$*/run > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -E "ERROR|PASS|FAIL" $(BUILD)/$*.log | head -20; \
	test $$status -eq 0 && grep -q "^tb_$*: PASS" $(BUILD)/$*.log

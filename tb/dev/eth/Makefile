# Developer testbench of the RGMII receive capture, under Icarus because the
# check relies on X
#
#   make                    the capture cases
#   make RGMII_RX=<copy>    the same cases on a changed copy of the receiver

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/eth/tb
RGMII_RX ?= $(ROOT)/rtl/eth/eth_rgmii_rx.sv
SOURCES := tb_rgmii_capture.sv $(RGMII_RX) $(ROOT)/sim/primitives/IDDRX1F.v

.PHONY: capture
.DELETE_ON_ERROR:

capture: $(SOURCES)
	@mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/capture $(SOURCES)
	@vvp -n $(BUILD)/capture > $(BUILD)/capture.log 2>&1; status=$$?; \
	cat $(BUILD)/capture.log; \
	test $$status -eq 0 && grep -q "^tb_rgmii_capture: PASS" $(BUILD)/capture.log

# Track-before-detect integrator, LFE5U-85F in CABGA756

SEED ?= 1
SPEED ?= 8
# Region script for placement trials, none in the committed flow
PRE_PLACE ?=
RELEASE_SEEDS := 1 2 3 4
# Place and route of a release seed is stopped after this many minutes
RELEASE_PNR_MINUTES ?= 210
# Clocks whose unit boundaries must be flop to flop (doc/boundaries.rst), so a
# path between units among their twenty worst fails the release
BOUNDARY_CLOCKS := clk_update clk_sdram
# golden or update
IMAGE ?= golden

ifeq ($(IMAGE),update)
GOLDEN := 0
IMAGE_SUFFIX := -update
else ifeq ($(IMAGE),golden)
GOLDEN := 1
IMAGE_SUFFIX :=
else
$(error IMAGE must be golden or update)
endif

RTL := $(shell flow/sources.sh)
SYNTH_DIR := build/flow/synth$(IMAGE_SUFFIX)
SYNTH_NETLIST := $(SYNTH_DIR)/tbd_top.json
NETLIST ?= $(SYNTH_NETLIST)
PNR_DIR := build/flow/pnr$(IMAGE_SUFFIX)/speed$(SPEED)-seed$(SEED)
FLASH_DIR := build/flow/flash
PACK_DIR := build/flow/pack
PACKED_DIR := build/flow/packed
IO_NETLIST ?= $(PACKED_DIR)/tbd_top.json
IO_GROUP ?= all

.DELETE_ON_ERROR:
.PHONY: all lint pin-check synth pnr pack flash-image timing-report release release-seeds release-update-seed \
        release-implementation release-simulation model test \
        unit model-test model-build smoke boot-cases faults faults-quick faults-timing FORCE \
        packed io-registers io-registers-planted worst-paths-test route-congestion route-congestion-test

all: lint pin-check synth

# Checks
lint:
	flow/lint.sh

pin-check:
	python3 scripts/pin_plan.py

# Stages are redone when the content of their inputs changes, never on dates
$(SYNTH_DIR)/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(RTL) flow/synth.sh flow/sources.sh golden=$(GOLDEN) "yosys=$$(yosys -V)"

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	GOLDEN=$(GOLDEN) OUT=$(SYNTH_DIR) flow/synth.sh

synth: $(SYNTH_NETLIST)

# Packer only, for CI and the I/O-cell register check
$(PACKED_DIR)/inputs.sha: FORCE | $(NETLIST)
	@scripts/stamp.sh $@ $(NETLIST) constraints/tbd.lpf flow/pack_only.sh speed=$(SPEED) \
	  "nextpnr=$$(nextpnr-ecp5 --version 2>&1)"

$(PACKED_DIR)/tbd_top.json: $(PACKED_DIR)/inputs.sha
	SPEED=$(SPEED) NETLIST=$(NETLIST) OUT=$(PACKED_DIR) flow/pack_only.sh

packed: $(PACKED_DIR)/tbd_top.json

# Also reads a routed run, with IO_NETLIST=$(PNR_DIR)/routed.json
io-registers: $(IO_NETLIST)
	python3 scripts/io_registers.py $(IO_NETLIST) --log $(dir $(IO_NETLIST))nextpnr.log --group $(IO_GROUP) \
	  --output $(dir $(IO_NETLIST))io_registers-$(IO_GROUP).txt

io-registers-planted: $(PACKED_DIR)/tbd_top.json
	python3 tests/io_registers/planted.py $<

# The worst-path listing on an out-of-context FIFO and on broken copies of its files
worst-paths-test:
	tests/worst_paths/run.sh

# The congestion report on a small routed case and on broken copies of it
route-congestion-test:
	python3 tests/route_congestion/run.py

$(PNR_DIR)/inputs.sha: FORCE | $(NETLIST)
	@scripts/stamp.sh $@ $(NETLIST) constraints/tbd.lpf $(PRE_PLACE) flow/pnr.sh seed=$(SEED) speed=$(SPEED) \
	  pre_place=$(PRE_PLACE) "nextpnr=$$(nextpnr-ecp5 --version 2>&1)"

$(PNR_DIR)/routed: $(PNR_DIR)/inputs.sha
	SEED=$(SEED) SPEED=$(SPEED) NETLIST=$(NETLIST) PRE_PLACE=$(PRE_PLACE) OUT=$(PNR_DIR) flow/pnr.sh

pnr: $(PNR_DIR)/routed

$(PACK_DIR)/inputs.sha: FORCE | $(PNR_DIR)/routed
	@scripts/stamp.sh $@ $(PNR_DIR)/tbd_top.config flow/pack.sh

$(PACK_DIR)/tbd_top.bit: $(PACK_DIR)/inputs.sha
	ROUTED=$(PNR_DIR) OUT=$(PACK_DIR) flow/pack.sh

pack: $(PACK_DIR)/tbd_top.bit

# Boot flash image of the golden and the update image, each on the first
# release seed
flash-image:
	$(MAKE) pnr SEED=$(word 1,$(RELEASE_SEEDS)) SPEED=$(SPEED)
	$(MAKE) pnr IMAGE=update SEED=$(word 1,$(RELEASE_SEEDS)) SPEED=$(SPEED)
	GOLDEN=build/flow/pnr/speed$(SPEED)-seed$(word 1,$(RELEASE_SEEDS))/tbd_top.config \
	UPDATE=build/flow/pnr-update/speed$(SPEED)-seed$(word 1,$(RELEASE_SEEDS))/tbd_top.config \
	OUT=$(FLASH_DIR) flow/flash_image.sh

timing-report: $(PNR_DIR)/routed
	python3 scripts/timing_report.py $(PNR_DIR) --speed $(SPEED) --output $(PNR_DIR)/timing.txt
	python3 scripts/worst_paths.py $(PNR_DIR) --output $(PNR_DIR)/worst_paths.txt

route-congestion: $(PNR_DIR)/routed
	python3 scripts/route_congestion.py $(PNR_DIR)/routed.json --log $(PNR_DIR)/nextpnr.log \
	  --map $(PNR_DIR)/route_heat.png --tiles $(PNR_DIR)/route_tiles.txt > $(PNR_DIR)/route_congestion.txt

# Release runs, outside CI. Place and route and the long simulations run
# side by side, because the full-grid scenes take about three hours each.
release-seeds: $(addprefix release-seed-,$(RELEASE_SEEDS))

release-seed-%:
	PNR_TIME_LIMIT=$(RELEASE_PNR_MINUTES) $(MAKE) pnr SEED=$* SPEED=$(SPEED)

release-update-seed:
	PNR_TIME_LIMIT=$(RELEASE_PNR_MINUTES) $(MAKE) pnr IMAGE=update SEED=$(word 1,$(RELEASE_SEEDS)) SPEED=$(SPEED)

release-implementation:
	$(MAKE) synth
	$(MAKE) synth IMAGE=update
	-$(MAKE) -j5 release-seeds release-update-seed SPEED=$(SPEED)
	rm -f build/flow/pnr/release-speed$(SPEED).txt
	-python3 scripts/timing_report.py --release --speed $(SPEED) \
	  $(foreach seed,$(RELEASE_SEEDS),build/flow/pnr/speed$(SPEED)-seed$(seed)) \
	  --output build/flow/pnr/release-speed$(SPEED).txt
	-for seed in $(RELEASE_SEEDS); do \
	  run=build/flow/pnr/speed$(SPEED)-seed$$seed; rm -f $$run/worst_paths.txt; \
	  python3 scripts/worst_paths.py $$run --cross-unit-fails $(BOUNDARY_CLOCKS) --output $$run/worst_paths.txt > /dev/null; \
	done
	@for run in build/flow/pnr/speed$(SPEED)-seed$(word 1,$(RELEASE_SEEDS)) \
	            build/flow/pnr-update/speed$(SPEED)-seed$(word 1,$(RELEASE_SEEDS)); do \
	  test -f $$run/routed || { echo "release: $$run did not route, so no bitstream or flash image"; exit 1; }; \
	done
	$(MAKE) io-registers IO_GROUP=all IO_NETLIST=build/flow/pnr/speed$(SPEED)-seed$(word 1,$(RELEASE_SEEDS))/routed.json
	$(MAKE) pack SEED=$(word 1,$(RELEASE_SEEDS)) SPEED=$(SPEED)
	$(MAKE) flash-image SPEED=$(SPEED)

release-simulation:
	@test -f tb/Makefile || { echo "release: tb/Makefile does not exist yet"; exit 1; }
	@test -f model/Makefile || { echo "release: model/Makefile does not exist yet"; exit 1; }
	status=0; $(MAKE) -C tb -k -j5 release || status=1; $(MAKE) -C model figures || status=1; exit $$status

# A missed target is reported at the end, after every other result is made
release:
	status=0; \
	$(MAKE) -k -j2 release-implementation release-simulation SPEED=$(SPEED) || status=1; \
	$(MAKE) model || status=1; \
	grep -q '^Release: PASS' build/flow/pnr/release-speed$(SPEED).txt || \
	  { echo "release: timing rule not met or not reported, see build/flow/pnr/release-speed$(SPEED).txt"; status=1; }; \
	for seed in $(RELEASE_SEEDS); do \
	  listing=build/flow/pnr/speed$(SPEED)-seed$$seed/worst_paths.txt; \
	  grep -q '^Worst paths: PASS' $$listing 2>/dev/null || \
	    { echo "release: a worst path fails or crosses units, or was not listed, see $$listing"; status=1; }; \
	done; \
	exit $$status

model:
	@test -f formal/streamer/Makefile || { echo "model: formal/streamer/Makefile does not exist yet"; exit 1; }
	@test -f formal/registers/Makefile || { echo "model: formal/registers/Makefile does not exist yet"; exit 1; }
	@test -f formal/binner/Makefile || { echo "model: formal/binner/Makefile does not exist yet"; exit 1; }
	$(MAKE) -C formal/streamer
	$(MAKE) -C formal/registers
	$(MAKE) -C formal/binner

# Tests run by CI
unit:
	@test -f tb/Makefile || { echo "unit: tb/Makefile does not exist yet"; exit 1; }
	$(MAKE) -C tb unit

model-test:
	@test -f model/Makefile || { echo "model-test: model/Makefile does not exist yet"; exit 1; }
	$(MAKE) -C model test

model-build:
	@test -f model/Makefile || { echo "model-build: model/Makefile does not exist yet"; exit 1; }
	$(MAKE) -C model

smoke:
	@test -x tests/run_case.sh || { echo "smoke: tests/run_case.sh does not exist yet"; exit 1; }
	tests/run_case.sh smoke

boot-cases:
	$(MAKE) -C tb boot-cases

faults:
	python3 scripts/plant_faults.py check --netlist $(NETLIST)

faults-quick:
	python3 scripts/plant_faults.py check --checks lint,smoke,mask,pin-plan --jobs 4

faults-timing:
	python3 scripts/plant_faults.py check --checks timing --netlist $(NETLIST)

test:
	python3 scripts/ci_stages.py

FORCE:

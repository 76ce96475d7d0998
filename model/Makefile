# Bit-exact model, scene generator and checker
BUILD ?= ../build/model
CXX ?= g++
# The dynamic cost model lets -O2 vectorize the candidate loop (about 2x)
CXXFLAGS ?= -std=c++17 -O2 -fvect-cost-model=dynamic -Wall -Wextra -pthread
THREADS ?= 6

SOURCES := core.cpp registers.cpp boot.cpp mask.cpp scene.cpp boot_scene.cpp generate.cpp check.cpp figures.cpp preload.cpp
OBJECTS := $(SOURCES:%.cpp=$(BUILD)/%.o)
HEADERS := tbd.h registers.h boot.h mask.h scene.h
CASES := $(wildcard ../tests/cases/*.scene)

.PHONY: all test cases figures figures-m1 figures-settled mutants clean

all: $(BUILD)/tbd_model

$(BUILD)/%.o: %.cpp $(HEADERS) | $(BUILD)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/tbd_model: $(OBJECTS) $(BUILD)/main.o
	$(CXX) $(CXXFLAGS) $^ -o $@

$(BUILD)/unit_tests: $(OBJECTS) $(BUILD)/unit_tests.o
	$(CXX) $(CXXFLAGS) $^ -o $@

$(BUILD)/unit_tests.o: tests/unit_tests.cpp $(HEADERS) | $(BUILD)
	$(CXX) $(CXXFLAGS) -I. -DSCENE_FOLDER=\"$(abspath ../tests/cases)\" -c $< -o $@

$(BUILD):
	mkdir -p $@

test: $(BUILD)/unit_tests $(BUILD)/tbd_model
	$(BUILD)/unit_tests
	./tests/check_self.sh $(BUILD)

# Run files of every committed scene
cases: $(BUILD)/tbd_model
	for scene in $(CASES); do \
	  name=$$(basename $$scene .scene); \
	  $(BUILD)/tbd_model generate $$scene $(BUILD)/cases/$$name || exit 1; \
	done

figures: $(BUILD)/tbd_model
	$(BUILD)/tbd_model figures $(BUILD)/figures $(THREADS)

M1_SCANS ?= 40
M1_VARIANTS ?= m1 never-blanked never-masked silent-unmasked

figures-m1: $(BUILD)/tbd_model
	$(BUILD)/tbd_model figures-m1 $(BUILD)/figures-m1 $(THREADS) $(M1_SCANS) $(M1_VARIANTS)

SETTLED_SCANS ?= 40
SETTLED_FROM ?= 30

figures-settled: $(BUILD)/tbd_model
	$(BUILD)/tbd_model figures-settled $(BUILD)/figures-settled $(THREADS) $(SETTLED_SCANS) $(SETTLED_FROM)

clean:
	rm -rf $(BUILD)

# Planted faults that the unit tests must catch, outside CI
mutants:
	./tests/mutants.sh $(BUILD)

# Ray engine build

THREADS ?= 4
CONFIG := signoff/ray_engine.toml
PYTHON ?= python3

.PHONY: all check test-model test-sram-models four-state scan-shift cases check-cases bench lint function mutants coverage early check-floorplan signoff clean

all: check

include flow/flow.mk

# Check everything that CI runs
check: test-model test-sram-models four-state check-cases lint function mutants coverage place early check-floorplan check-columns

# Test the reference model
test-model:
	$(PYTHON) model/test_model.py

# Test the macro models in four-state simulation
test-sram-models:
	mkdir -p build/sram
	iverilog -g2012 -o build/sram/models_tb tests/sram_models_tb.sv sim/fakeram7_64x256.sv sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv
	vvp -n build/sram/models_tb | tee build/sram/models.log
	grep -q " 0 failed" build/sram/models.log

# Check the outputs for unknown values in a four-state simulation
four-state:
	mkdir -p build/four_state
	iverilog -g2012 -o build/four_state/tb -s four_state_tb tests/four_state_tb.sv sim/*.sv \
	  $$($(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
	vvp -n build/four_state/tb | tee build/four_state/run.log
	grep -q "^1 passed, 0 failed" build/four_state/run.log

# Shift every scan chain of the gate-level netlist
scan-shift: NETLIST ?= build/flow/6_final.v
scan-shift:
	@test -f $(NETLIST) || { echo "scan-shift: no netlist at $(NETLIST), give one with NETLIST=..."; exit 1; }
	mkdir -p build/scan_sim
	$(PYTHON) tests/scan_shift.py --netlist $(NETLIST) --out build/scan_sim --threads $(THREADS)

# Regenerate the bench cases
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Compare the committed cases with freshly generated ones
check-cases:
	rm -rf build/cases
	mkdir -p build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r tests/cases build/cases
	@echo "cases match their generator"

# Run the bench with the project's own Verilator build
bench:
	tb/run_bench.sh

# Lint the RTL
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY \
	  --top-module ray_engine sim/*.sv $$($(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Sign-off checks on the sources
function:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/function

mutants:
	signoff run $(CONFIG) -j $(THREADS) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) -j $(THREADS) --only coverage --out build/signoff/coverage

# Constraints and taps on the placed database
early: place
	signoff run $(CONFIG) -j $(THREADS) --early build/flow/4_place.odb --out build/signoff/early

# Whole sign-off run and the project's own checks on the final database
signoff: gds views pictures
	CHECK_DB=build/flow/6_final.odb $(OPENROAD) -no_init -threads $(THREADS) -exit flow/check_columns.tcl
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/report_signoff.tcl
	$(MAKE) scan-shift four-state
	signoff run $(CONFIG) -j $(THREADS) --record

clean:
	rm -rf build/*

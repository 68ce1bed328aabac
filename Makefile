# Ray engine build

THREADS ?= 4
CONFIG := signoff/ray_engine.toml
PYTHON ?= python3

.PHONY: all clock-levels own-checks signoff-record final-columns final-spares final-vt final-scan-shift check test-model test-sram-models four-state fabric-reset-order scan-shift cases check-cases bench lint function mutants coverage early check-floorplan signoff release check-top check-views check-view-sdc copy-views view-tables decap-capacitance allocator-order check-eco-markers clean

all: check

include flow/flow.mk

# Check everything that CI runs
check: test-model test-sram-models four-state fabric-reset-order check-cases bench lint function mutants coverage place early check-floorplan check-columns check-top check-eco-markers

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

# Pulse fabric_rst_n alone with each synchronizer in turn resolving late
fabric-reset-order:
	mkdir -p build/fabric_reset_order
	iverilog -g2012 -o build/fabric_reset_order/tb -s fabric_reset_order_tb tests/fabric_reset_order_tb.sv sim/*.sv \
	  $$($(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
	vvp -n build/fabric_reset_order/tb | tee build/fabric_reset_order/run.log
	grep -q "^[1-9][0-9]* passed, 0 failed" build/fabric_reset_order/run.log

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
# The placed database with its scan chains stitched, so that the scan outputs
# are driven and the func mode's false path to them matches paths
early: scan
	signoff run $(CONFIG) -j $(THREADS) --early build/flow/4_1_scan.odb --out build/signoff/early

# Whole sign-off run and the project's own checks on the final database
# Both read the finished database only, so make -j runs them side by side.
signoff: own-checks signoff-record

signoff-record: gds views spare-map scan-view
	signoff run $(CONFIG) -j $(THREADS) --record

# The project's own checks on the final database
own-checks: gds views pictures spare-map check-views final-columns final-spares final-vt report-signoff clock-levels final-scan-shift four-state

final-columns: final
	CHECK_DB=build/flow/6_final.odb $(OPENROAD) -no_init -threads $(THREADS) -exit flow/check_columns.tcl

# Check the spare coverage of the final database, then without the south row of groups
final-spares: final
	CHECK_DB=build/flow/6_final.odb $(OPENROAD) -no_init -threads $(THREADS) -exit flow/check_spares.tcl
	@if CHECK_DB=build/flow/6_final.odb SPARE_DROP_GROUPS="0 1 2 3 4 5 6 7 8 9" $(OPENROAD) -no_init -threads $(THREADS) \
		-exit flow/check_spares.tcl > build/flow/check_spares_bad.log 2>&1; \
		then echo "final-spares: the check passed without the south row of groups"; exit 1; fi
	@grep -E '^check_spares: FAIL, [1-9][0-9]* cells farther than' build/flow/check_spares_bad.log

# Check the SLVT share of the final database, then with every cell swapped to SLVT
final-vt: final
	CHECK_DB=build/flow/6_final.odb $(OPENROAD) -no_init -threads $(THREADS) -exit flow/check_vt.tcl
	@if CHECK_DB=build/flow/6_final.odb SLVT_SWAP_ALL=1 $(OPENROAD) -no_init -threads $(THREADS) \
		-exit flow/check_vt.tcl > build/flow/check_vt_bad.log 2>&1; \
		then echo "final-vt: the check passed with every cell swapped to SLVT"; exit 1; fi
	@grep -E '^check_vt: FAIL, [0-9]+ SLVT of [0-9]+ standard cells' build/flow/check_vt_bad.log

final-scan-shift: final
	$(MAKE) scan-shift NETLIST=build/flow/6_final.v

# Break the core_clk tree down by level on the final database
clock-levels: views
	LEVELS_SPEF=$(FLOW_DIR)/views/ray_engine.spef $(OPENROAD) -no_init -threads $(THREADS) -exit flow/clock_levels.tcl

# Integrate four engines from the committed views and time them port to port
# and check that the tables of the integration notes match the committed views
check-top:
	$(PYTHON) tests/top/emulator_top.py --views views --out build/top
	$(PYTHON) tests/views/view_tables.py --views views --out build/top/view_tables.rst
	diff doc/view_tables.rst build/top/view_tables.rst
	@echo "doc/view_tables.rst matches the committed views"

# Hash the address order that each allocator gives after pauses of 0 to 15 s
# The route's setting must give one hash for every pause.
allocator-order:
	mkdir -p build/route
	$(CC) -O2 -o build/route/allocator_order tests/route/allocator_order.c
	for pause in 0 3 9 12; do build/route/allocator_order $$pause | sed "s/^/glibc    /"; \
		$(ROUTE_ENV) build/route/allocator_order $$pause | sed "s/^/route    /"; \
		LD_PRELOAD=$(ROUTE_MALLOC) build/route/allocator_order $$pause | sed "s/^/jemalloc /"; done \
		| tee build/route/allocator_order.log
	test $$(grep -c '^route ' build/route/allocator_order.log) -eq 4
	test $$(grep '^route ' build/route/allocator_order.log | awk '{print $$3}' | sort -u | wc -l) -eq 1

# Measure the decap cells' capacitance and leakage in ngspice
decap-capacitance:
	$(PYTHON) flow/decap_capacitance.py

# Write the tables of the integration notes from the committed views
view-tables:
	$(PYTHON) tests/views/view_tables.py --views views --out doc/view_tables.rst

# Copy the hand-off views that are committed (LEF, Liberty, SDC) into views/
# The committed ones are removed first, so that a view the flow no longer
# writes does not stay behind.
copy-views: views spare-map scan-view
	rm -f views/*.lef views/*.lib views/*.sdc views/*_spares.csv views/*_scan.def views/*_scan_chains.csv
	cp build/flow/views/*.lef build/flow/views/*.lib build/flow/views/*.sdc build/flow/views/*_spares.csv \
		build/flow/views/*_scan.def build/flow/views/*_scan_chains.csv views/

# Sign-off's parasitics of the final database, for the view timing check
VIEW_CHECK := build/views_check
VIEW_SPEF := build/signoff/views/parasitics
view-parasitics: final
	$(call run_stage,view_parasitics,$(FLOW_DIR),$(FLOW_DIR)/final.sha256 signoff/ray_engine.toml signoff/ray_engine.limits.toml,\
		$(VIEW_SPEF)/FF.spef,( { signoff run $(CONFIG) -j $(THREADS) --only parasitics --out build/signoff/views; test $$? -le 1; } \
		&& test -s $(VIEW_SPEF)/SS.spef && test -s $(VIEW_SPEF)/FF.spef ))

# Check the hand-off SDC of each mode and corner, then a copy with a misspelled port
# Each SDC is read in bare OpenSTA and its port slacks are held to those of the
# block's own SDC on the final database. The copy names m_axis_tredy and must
# fail.
check-view-sdc: views view-parasitics
	mkdir -p $(VIEW_CHECK)/bad
	$(PYTHON) tests/views/check_view_sdc.py --views $(FLOW_DIR)/views --netlist $(FLOW_DIR)/views/ray_engine.v \
		--db $(FLOW_DIR)/6_final.odb --spef-dir $(VIEW_SPEF) --out $(VIEW_CHECK)/sdc --jobs $(THREADS)
	sed 's/{m_axis_tready tick}/{m_axis_tredy tick}/' $(FLOW_DIR)/views/ray_engine_func_ss.sdc \
		> $(VIEW_CHECK)/bad/ray_engine_func_ss.sdc
	@if cmp -s $(FLOW_DIR)/views/ray_engine_func_ss.sdc $(VIEW_CHECK)/bad/ray_engine_func_ss.sdc; then \
		echo "check-view-sdc: the bad copy has no misspelled port"; exit 1; fi
	@if $(PYTHON) tests/views/check_view_sdc.py --views $(FLOW_DIR)/views --netlist $(FLOW_DIR)/views/ray_engine.v \
		--db $(FLOW_DIR)/6_final.odb --spef-dir $(VIEW_SPEF) --out $(VIEW_CHECK)/sdc_bad --jobs $(THREADS) \
		--only func_ss --sdc func_ss=$(VIEW_CHECK)/bad/ray_engine_func_ss.sdc > $(VIEW_CHECK)/sdc_bad.log 2>&1; \
		then echo "check-view-sdc: the SDC with a misspelled port passed"; exit 1; fi
	@grep -E "^MISS func SS: while the SDC is read: .*port 'm_axis_tredy' not found" $(VIEW_CHECK)/sdc_bad.log

# Check the built views against the routed block, each check also on a bad input
# The hand-off SDC as above; the scan chain view against the netlist, then with
# two elements swapped and with a wrong clock, each of which must fail; the
# timing views against flat timing with sign-off's parasitics, then a fast view
# written with both corners loaded, which must fail; the abstract against the
# netlist and the GDS, then with the tick pin moved 1.08 um, which must fail;
# and the four-engine top on the built views.
check-views: views gds view-parasitics check-view-sdc scan-view
	mkdir -p $(VIEW_CHECK)/bad
	$(PYTHON) tests/views/check_scan_view.py --def $(FLOW_DIR)/views/ray_engine_scan.def \
		--csv $(FLOW_DIR)/views/ray_engine_scan_chains.csv --netlist $(FLOW_DIR)/views/ray_engine.v
	awk '/^    [^ ]/ { element++ } element == 2 && held == "" { held = $$0; next } { print } element == 3 && held != "" { print held; held = "done" }' \
		$(FLOW_DIR)/views/ray_engine_scan.def > $(VIEW_CHECK)/bad/ray_engine_scan.def
	@if cmp -s $(FLOW_DIR)/views/ray_engine_scan.def $(VIEW_CHECK)/bad/ray_engine_scan.def; then \
		echo "check-views: the bad scan DEF swaps no elements"; exit 1; fi
	@if $(PYTHON) tests/views/check_scan_view.py --def $(VIEW_CHECK)/bad/ray_engine_scan.def \
		--csv $(FLOW_DIR)/views/ray_engine_scan_chains.csv --netlist $(FLOW_DIR)/views/ray_engine.v \
		> $(VIEW_CHECK)/scan_def_bad.log 2>&1; then echo "check-views: the scan DEF with two elements swapped passed"; exit 1; fi
	@grep -E '^MISS chain 0 position [23] \(.*\): (SI|D) is driven by .*, the view has ' $(VIEW_CHECK)/scan_def_bad.log
	sed '0,/,core_clk,/s//,fabric_clk,/' $(FLOW_DIR)/views/ray_engine_scan_chains.csv > $(VIEW_CHECK)/bad/ray_engine_scan_chains.csv
	@if cmp -s $(FLOW_DIR)/views/ray_engine_scan_chains.csv $(VIEW_CHECK)/bad/ray_engine_scan_chains.csv; then \
		echo "check-views: the bad scan table changes no clock"; exit 1; fi
	@if $(PYTHON) tests/views/check_scan_view.py --def $(FLOW_DIR)/views/ray_engine_scan.def \
		--csv $(VIEW_CHECK)/bad/ray_engine_scan_chains.csv --netlist $(FLOW_DIR)/views/ray_engine.v \
		> $(VIEW_CHECK)/scan_csv_bad.log 2>&1; then echo "check-views: the scan table with a wrong clock passed"; exit 1; fi
	@grep -E '^MISS chain [0-7] position [0-9]+ \(.*\): the CSV gives clock port fabric_clk, the netlist core_clk$$' $(VIEW_CHECK)/scan_csv_bad.log
	$(PYTHON) tests/views/check_view_timing.py --views build/flow/views --netlist build/flow/views/ray_engine.v \
		--spef-dir $(VIEW_SPEF) --out $(VIEW_CHECK)/timing
	VIEW_OUT=$(VIEW_CHECK)/bad/ray_engine_ff.lib VIEW_SPEF=build/flow/views/ray_engine.spef \
		$(OPENROAD) -no_init -threads $(THREADS) -exit tests/views/two_corner_view.tcl > $(VIEW_CHECK)/bad/two_corner_view.log 2>&1
	@if $(PYTHON) tests/views/check_view_timing.py --views build/flow/views --netlist build/flow/views/ray_engine.v \
		--spef-dir $(VIEW_SPEF) --out $(VIEW_CHECK)/timing_bad --lib FF=$(VIEW_CHECK)/bad/ray_engine_ff.lib \
		> $(VIEW_CHECK)/timing_bad.log 2>&1; then echo "check-views: the two-corner view passed the timing check"; exit 1; fi
	@grep -E '^check_view_timing: FAIL, [0-9]+ arcs compared at SS and FF, [1-9][0-9]* outside' $(VIEW_CHECK)/timing_bad.log
	$(PYTHON_EXE) tests/views/check_view_abstract.py --lef build/flow/views/ray_engine.lef \
		--netlist build/flow/views/ray_engine_pg.v --gds $(FLOW_DIR)/6_final.gds
	$(PYTHON) tests/views/move_pin.py build/flow/views/ray_engine.lef $(VIEW_CHECK)/bad/ray_engine.lef tick 1.08
	@if $(PYTHON_EXE) tests/views/check_view_abstract.py --lef $(VIEW_CHECK)/bad/ray_engine.lef \
		--netlist build/flow/views/ray_engine_pg.v --gds $(FLOW_DIR)/6_final.gds > $(VIEW_CHECK)/abstract_bad.log 2>&1; \
		then echo "check-views: the abstract with a moved pin passed"; exit 1; fi
	@grep -E '^MISS pin tick: M4 rectangle .* lies on no M4 pin shape' $(VIEW_CHECK)/abstract_bad.log
	$(PYTHON) tests/top/emulator_top.py --views build/flow/views --out $(VIEW_CHECK)/top

# Release run: the whole sign-off with the release bars, after the view checks
# Check the sorting of the ECO route's markers on good and bad inputs
check-eco-markers:
	$(PYTHON) flow/eco_markers.py --report tests/eco/markers.rpt --nets tests/eco/nets.txt --cells tests/eco/cells.txt
	@for bad in "nets_bad.txt cells.txt" "nets.txt cells_bad.txt"; do set -- $$bad; \
		$(PYTHON) flow/eco_markers.py --report tests/eco/markers.rpt --nets tests/eco/$$1 --cells tests/eco/$$2; \
		test $$? -eq 1 || { echo "check-eco-markers: $$1 and $$2 did not fail"; exit 1; }; done
	@$(PYTHON) flow/eco_markers.py --report tests/eco/unreadable.rpt --nets tests/eco/nets.txt --cells tests/eco/cells.txt; \
		test $$? -eq 2 || { echo "check-eco-markers: an unreadable report did not stop the check"; exit 1; }
	@echo "check-eco-markers: the good inputs pass, both bad inputs fail and the unreadable report stops"

release: own-checks
	signoff run $(CONFIG) -j $(THREADS) --release

clean:
	rm -rf build/*

# Ray engine layout stages

THREADS ?= 4
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3
# Log the time and peak memory of the long stages
MEASURE ?= /usr/bin/time -f 'Elapsed %e s, peak memory %M kB'
SYNTH_DIR := build/synth
FLOW_DIR := build/flow
FUNC_SDC := constraints/ray_engine_func.sdc
SHIFT_SDC := constraints/ray_engine_shift.sdc

export THREADS

# Stage inputs
SYNTH_INPUTS = flow/synth.tcl $(sort $(wildcard rtl/*.sv))
FLOORPLAN_INPUTS = flow/settings.tcl flow/floorplan.tcl
PDN_INPUTS = flow/settings.tcl flow/pdn.tcl
SCAN_INPUTS = flow/settings.tcl flow/scan_stitch.tcl $(FUNC_SDC)
CTS_INPUTS = flow/settings.tcl flow/cts.tcl flow/clock_slew.tcl flow/clock_leaves.tcl flow/clock_balance.tcl flow/port_clocks.tcl flow/scan_reorder.tcl $(FUNC_SDC) flow/corners.tcl flow/shift_hold.tcl \
	flow/shift_hold.sdc $(SHIFT_SDC)
GRT_INPUTS = flow/settings.tcl flow/corners.tcl flow/grt.tcl flow/clock_slew.tcl flow/port_buffers.tcl flow/port_clocks.tcl $(FUNC_SDC)
ROUTE_INPUTS = flow/settings.tcl flow/route.tcl flow/route_env.mk
ECO_INPUTS = flow/settings.tcl flow/corners.tcl flow/clock_slew.tcl flow/extract.tcl flow/eco.sh flow/eco_clock.tcl flow/eco.tcl flow/hold_vt_swap.tcl flow/port_buffers.tcl \
	flow/port_clocks.tcl $(FUNC_SDC) flow/eco_shift.tcl flow/shift_hold.sdc $(SHIFT_SDC) flow/eco_route.tcl flow/eco_route.sh flow/eco_markers.py flow/route_env.mk
FINAL_INPUTS = flow/settings.tcl flow/corners.tcl flow/final.tcl $(FUNC_SDC)
GDS_INPUTS = flow/gds.py
PLACE_INPUTS = flow/settings.tcl flow/place.tcl flow/spare_cells.tcl flow/layout_image.py $(FUNC_SDC) \
	$(wildcard flow/register_columns.tcl)
VIEWS_INPUTS = flow/settings.tcl flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC)
ROUTE_PICTURE_INPUTS = flow/settings.tcl flow/corners.tcl flow/route_picture.tcl flow/route_picture.py $(FUNC_SDC)
CONGESTION_PICTURE_INPUTS = flow/settings.tcl flow/congestion_picture.tcl flow/congestion_picture.py
SPARE_MAP_INPUTS = flow/settings.tcl flow/spare_map.tcl flow/spare_picture.py $(FUNC_SDC)
SCAN_VIEW_INPUTS = flow/settings.tcl flow/scan_view.tcl

# Run a stage only when the content of its inputs has changed
# Arguments: stage, stamp directory, input files, output file, command.
# The stamp holds the sha256 of the inputs, names included, and of the stamp of the
# stage before, so a change anywhere upstream reaches every later stage.
define run_stage
	@mkdir -p $(2)
	@hash=$$(sha256sum $(3) | sha256sum | cut -d ' ' -f 1); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(2)/$(1).sha256 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged, $(4) is current"; \
	else \
		echo "$(1): running (log in $(2)/$(1).log)"; \
		rm -f $(2)/$(1).sha256; \
		if $(5) > $(2)/$(1).log 2>&1; then \
			echo $$hash > $(2)/$(1).sha256; \
			echo "$(1): done, wrote $(4)"; \
		else \
			tail -n 20 $(2)/$(1).log; \
			echo "$(1): failed"; \
			exit 1; \
		fi; \
	fi
endef

.PHONY: synth floorplan pdn place scan cts grt route check-route-repeat spare-map scan-view route-timing eco final gds views pictures report-signoff check-floorplan check-columns check-spares

synth:
	$(call run_stage,synth,$(SYNTH_DIR),$(SYNTH_INPUTS),$(SYNTH_DIR)/ray_engine.v,\
		$(YOSYS) -c flow/synth.tcl)

floorplan: synth
	$(call run_stage,floorplan,$(FLOW_DIR),$(SYNTH_DIR)/synth.sha256 $(FLOORPLAN_INPUTS),\
		$(FLOW_DIR)/2_floorplan.odb,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/floorplan.tcl)
	@cat $(FLOW_DIR)/2_floorplan.rpt

pdn: floorplan
	$(call run_stage,pdn,$(FLOW_DIR),$(FLOW_DIR)/floorplan.sha256 $(PDN_INPUTS),\
		$(FLOW_DIR)/3_pdn.odb,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/pdn.tcl)

place: pdn
	$(call run_stage,place,$(FLOW_DIR),$(FLOW_DIR)/pdn.sha256 $(PLACE_INPUTS),\
		$(FLOW_DIR)/4_place.odb,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/place.tcl)

scan: place
	$(call run_stage,scan,$(FLOW_DIR),$(FLOW_DIR)/place.sha256 $(SCAN_INPUTS),\
		$(FLOW_DIR)/4_1_scan.odb,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/scan_stitch.tcl)
	@head -n 27 $(FLOW_DIR)/scan_chains.rpt

cts: scan
	$(call run_stage,cts,$(FLOW_DIR),$(FLOW_DIR)/scan.sha256 $(CTS_INPUTS),\
		$(FLOW_DIR)/5_cts.odb,( $(OPENROAD) -no_init -threads $(THREADS) -exit flow/cts.tcl \
		&& $(OPENROAD) -no_init -threads $(THREADS) -exit flow/shift_hold.tcl ))

grt: cts
	$(call run_stage,grt,$(FLOW_DIR),$(FLOW_DIR)/cts.sha256 $(GRT_INPUTS),\
		$(FLOW_DIR)/5_1_grt.odb,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/grt.tcl)
	@head -n 8 $(FLOW_DIR)/5_1_grt.rpt

include flow/route_env.mk
route: grt
	$(call run_stage,route,$(FLOW_DIR),$(FLOW_DIR)/grt.sha256 $(ROUTE_INPUTS),\
		$(FLOW_DIR)/5_2_route.odb,( { test -r $(ROUTE_MALLOC) || { echo "$(ROUTE_MALLOC) is missing"; false; }; } \
		&& $(ROUTE_ENV) $(MEASURE) $(OPENROAD) -no_init -threads $(THREADS) -exit flow/route.tcl ))

# Route the global-route database again and compare the two routes
# The routes must agree in every violation count of the router and in the DEF.
# A copy of the second log with its first count changed must then fail.
# ROUTE_ITERATIONS below the route stage's 64 gives a shorter check of two
# partial routes, both made here.
REPEAT_DIR := build/route_repeat
check-route-repeat: route
	rm -rf $(REPEAT_DIR) && mkdir -p $(REPEAT_DIR)/second
	ln -s $(abspath $(FLOW_DIR)/5_1_grt.odb) $(REPEAT_DIR)/second/5_1_grt.odb
	@if [ -n "$(ROUTE_ITERATIONS)" ]; then mkdir -p $(REPEAT_DIR)/first \
		&& ln -s $(abspath $(FLOW_DIR)/5_1_grt.odb) $(REPEAT_DIR)/first/5_1_grt.odb \
		&& $(ROUTE_ENV) FLOW_DIR=$(REPEAT_DIR)/first ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(MEASURE) \
		$(OPENROAD) -no_init -threads $(THREADS) -exit flow/route.tcl > $(REPEAT_DIR)/first/route.log 2>&1; fi
	$(ROUTE_ENV) FLOW_DIR=$(REPEAT_DIR)/second $(MEASURE) \
		$(OPENROAD) -no_init -threads $(THREADS) -exit flow/route.tcl > $(REPEAT_DIR)/second/route.log 2>&1
	first=$(if $(ROUTE_ITERATIONS),$(REPEAT_DIR)/first,$(FLOW_DIR)); \
	$(PYTHON) flow/compare_routes.py --first-log $$first/route.log --second-log $(REPEAT_DIR)/second/route.log \
		--first-db $$first/5_2_route_unfilled.odb --second-db $(REPEAT_DIR)/second/5_2_route_unfilled.odb \
		--out $(REPEAT_DIR) --openroad $(OPENROAD)
	mkdir -p $(REPEAT_DIR)/bad
	sed '0,/Number of violations = \([0-9]*\)\./s//Number of violations = 1\1./' $(REPEAT_DIR)/second/route.log > $(REPEAT_DIR)/bad/route.log
	@if $(PYTHON) flow/compare_routes.py --first-log $(REPEAT_DIR)/second/route.log --second-log $(REPEAT_DIR)/bad/route.log \
		--out $(REPEAT_DIR)/bad > $(REPEAT_DIR)/bad/compare.log; then echo "check-route-repeat: a log with one count changed passed"; exit 1; fi
	@grep -E '^compare_routes: FAIL, the routes part at step [0-9]+' $(REPEAT_DIR)/bad/compare.log

# Time the routed database with sign-off's own parasitics
# Sign-off's parasitics and slack checks run on 5_2_route.odb, in a folder of
# their own; signoff/ray_engine.toml names the database through its stage
# variable. It exits 1 while slack misses, so only an exit above 1 stops the
# stage, and the SPEF of both corners must exist.
ROUTE_SIGNOFF := build/signoff/route
CLOCK_SIGNOFF := build/signoff/clock
ROUTE_TIMING_INPUTS = signoff/ray_engine.toml signoff/ray_engine.limits.toml $(FUNC_SDC) $(SHIFT_SDC)
route-timing: route
	$(call run_stage,route_timing,$(FLOW_DIR),$(FLOW_DIR)/route.sha256 $(ROUTE_TIMING_INPUTS),\
		$(ROUTE_SIGNOFF)/parasitics/FF.spef,( { signoff run signoff/ray_engine.toml -j $(THREADS) -D stage=5_2_route \
		--only parasitics,slack --out $(ROUTE_SIGNOFF); test $$? -le 1; } \
		&& test -s $(ROUTE_SIGNOFF)/parasitics/SS.spef && test -s $(ROUTE_SIGNOFF)/parasitics/FF.spef ))
	@grep -E '^(PASS|FAIL|ERROR|OPEN) ' $(FLOW_DIR)/route_timing.log || true

# Repair the last misses on sign-off's parasitics
# A tree buffer whose loads read over the slew limit is first moved to them and
# its nets routed again, and sign-off's parasitics are read again for the
# repair. The flow's own extraction is read first, so that the log keeps the gap
# between the two. A second session repairs the scan_in paths in the shift mode,
# which the func constraints hold by case analysis.
eco: route-timing
	$(call run_stage,eco,$(FLOW_DIR),$(FLOW_DIR)/route_timing.sha256 $(ECO_INPUTS),\
		$(FLOW_DIR)/5_3_eco.odb,OPENROAD=$(OPENROAD) ROUTE_SIGNOFF=$(ROUTE_SIGNOFF) CLOCK_SIGNOFF=$(CLOCK_SIGNOFF) \
		ROUTE_MALLOC=$(ROUTE_MALLOC) ROUTE_MALLOC_CONF=$(ROUTE_MALLOC_CONF) flow/eco.sh)

final: eco
	$(call run_stage,final,$(FLOW_DIR),$(FLOW_DIR)/eco.sha256 $(FINAL_INPUTS),\
		$(FLOW_DIR)/6_final.odb,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/final.tcl)
	@head -n 1 $(FLOW_DIR)/6_final.rpt

gds: final
	$(call run_stage,gds,$(FLOW_DIR),$(FLOW_DIR)/final.sha256 $(GDS_INPUTS),\
		$(FLOW_DIR)/6_final.gds,$(PYTHON) flow/gds.py $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.gds)

# Write the integration views of the final database
# The abstract, netlists and SPEF come from one session. Each corner's Liberty
# view is written in a session of its own, because a session with both corners
# loaded gives the fast view the slow clock-to-output values.
views: final
	$(call run_stage,views,$(FLOW_DIR)/views,$(FLOW_DIR)/final.sha256 $(VIEWS_INPUTS),\
		$(FLOW_DIR)/views/ray_engine.spef,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/views.tcl)
	$(call run_stage,views_ss,$(FLOW_DIR)/views,$(FLOW_DIR)/views/views.sha256 $(VIEWS_INPUTS),\
		$(FLOW_DIR)/views/ray_engine_ss.lib,VIEW_CORNER=SS $(OPENROAD) -no_init -threads $(THREADS) -exit flow/views.tcl)
	$(call run_stage,views_ff,$(FLOW_DIR)/views,$(FLOW_DIR)/views/views.sha256 $(VIEWS_INPUTS),\
		$(FLOW_DIR)/views/ray_engine_ff.lib,VIEW_CORNER=FF $(OPENROAD) -no_init -threads $(THREADS) -exit flow/views.tcl)

# Draw the routed block and the global-route usage
# The routed picture shows units, columns, straps and the worst setup path of the
# final database; the usage picture sums M2 to M7 over the global route's gcells.
pictures: final
	$(call run_stage,route_picture,$(FLOW_DIR),$(FLOW_DIR)/final.sha256 $(ROUTE_PICTURE_INPUTS),\
		$(FLOW_DIR)/route.png,( $(OPENROAD) -no_init -threads $(THREADS) -exit flow/route_picture.tcl \
		&& PICTURE_IMAGE=$(FLOW_DIR)/route.png $(PYTHON_EXE) flow/route_picture.py ))
	$(call run_stage,congestion_picture,$(FLOW_DIR),$(FLOW_DIR)/grt.sha256 $(CONGESTION_PICTURE_INPUTS),\
		$(FLOW_DIR)/congestion.png,( $(OPENROAD) -no_init -threads $(THREADS) -exit flow/congestion_picture.tcl \
		&& CONGESTION_IMAGE=$(FLOW_DIR)/congestion.png $(PYTHON_EXE) flow/congestion_picture.py ))

# Write the scan chain view of the final database
# The chains are traced port to port in the database and written as DEF scan
# chains and a table of elements for the DFT tools.
scan-view: final
	$(call run_stage,scan_view,$(FLOW_DIR),$(FLOW_DIR)/final.sha256 $(SCAN_VIEW_INPUTS),\
		$(FLOW_DIR)/views/ray_engine_scan.def,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/scan_view.tcl)

# Write the spare map and its picture, and measure what the spares cost at TT
spare-map: views
	$(call run_stage,spare_map,$(FLOW_DIR),$(FLOW_DIR)/views/views.sha256 $(SPARE_MAP_INPUTS),\
		$(FLOW_DIR)/views/ray_engine_spares.csv,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/spare_map.tcl)

# Report utilization, SLVT share and clock insertion delay of the final database
report-signoff: final
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/report_signoff.tcl

# Check the placed block against the floorplan and scan targets
check-floorplan: place
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/check_floorplan.tcl

# Check that a full spare group lies near every unit cell and column register
check-spares: place
	CHECK_DB=$(FLOW_DIR)/4_place.odb $(OPENROAD) -no_init -threads $(THREADS) -exit flow/check_spares.tcl

# Check that the scripted registers stayed on their sites
check-columns: place
	CHECK_DB=$(FLOW_DIR)/4_place.odb $(OPENROAD) -no_init -threads $(THREADS) -exit flow/check_columns.tcl

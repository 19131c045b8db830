# Top layout and slice views

.PHONY: slice-views floorplan-top place-top cts-top grt-top route-top eco-top final-top flat-timing flat-cases

# Corner libraries
CELL_LIB_typ = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_LIB_slow = $(CELL_LIB_SLOW)

# Cell timing as sign-off reads it
# The flow's platform carries an older release of the cell Liberty than the kit's own folder, and
# sign-off times the layout with the platform's, so the ECO and flat timing take those too.
TIMING_LIB_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TIMING_LIB_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TIMING_LIB_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_typ = $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
SRAM_LIB_fast = $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
SRAM_LIB_slow = $(SRAM_LIB_SLOW)

# Slice views from its furthest stage
# The stage is picked by its place in the flow, not by file dates, which a copy or a checkout can change.
# The slice's own stages are redone whenever their inputs change, so the furthest one present is current.
# A routed slice brings its corner parasitics, and each corner's view is timed with the cell Liberty that
# sign-off reads.
SLICE_VIEWS = $(SLICE)/views
SLICE_DB = $(lastword $(wildcard $(SLICE_RESULTS)/3_place.odb $(SLICE_RESULTS)/4_cts.odb \
	$(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/6_final.odb))
SLICE_ROUTED = $(filter %/6_final.odb,$(SLICE_DB))
SLICE_VIEW_FILES = $(SLICE_VIEWS)/xcor_slice.lef $(foreach corner,slow typ fast,$(SLICE_VIEWS)/xcor_slice_$(corner).lib)

$(SLICE_VIEWS)/views.sha: $(if $(SLICE_ROUTED),$(foreach corner,slow typ fast,$(SLICE)/spef/$(corner).spef)) FORCE
	$(call stamp,$(SLICE_DB) $(if $(SLICE_ROUTED),$(foreach corner,slow typ fast,$(SLICE)/spef/$(corner).spef)) \
		$(TIMING_LIB_slow) $(TIMING_LIB_typ) $(TIMING_LIB_fast) constraints/xcor_slice.sdc flow/block_views.tcl \
		tools/tools.mk,)

# Write each corner in a session of its own, and the abstract with the slow corner
$(SLICE_VIEWS)/xcor_slice_%.lib: $(SLICE_VIEWS)/views.sha
	@test -n "$(SLICE_DB)" || (echo "slice-views: the slice has no placed database yet"; exit 1)
	@echo "slice-views: $* corner from $(notdir $(SLICE_DB))"
	LEVEL=xcor_slice VIEW_CORNER=$* DB_FILE=$(SLICE_DB) SPEF_FILE="$(if $(SLICE_ROUTED),$(SLICE)/spef/$*.spef)" \
		VIEWS_DIR=$(SLICE_VIEWS) SDC_FILE=constraints/xcor_slice.sdc SDC_FOR_VIEWS=1 \
		LIB_FILES="$(TIMING_LIB_$*) $(SRAM_LIB_$*)" \
		LEF_FILE=$(if $(filter slow,$*),$(SLICE_VIEWS)/xcor_slice.lef) \
		$(LAYOUT_TOOL) -threads $(THREADS) -exit flow/block_views.tcl > $(SLICE_VIEWS)/$*.log 2>&1 \
		|| (tail -20 $(SLICE_VIEWS)/$*.log; exit 1)

$(SLICE_VIEWS)/xcor_slice.lef: $(SLICE_VIEWS)/xcor_slice_slow.lib

slice-views: $(SLICE_VIEW_FILES)

# Build the views ahead of the top's synthesis, which reads the slow one
$(TOP)/synth.sha: $(SLICE_VIEW_FILES)

# Top flow
TOP_FLOW = flow/xcor_top
TOP_RESULTS = $(PROJECT_ROOT)/$(TOP)/orfs/results/ihp-sg13g2/xcor_top/base
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/$(TOP_FLOW)/config.mk \
	WORK_HOME=$(PROJECT_ROOT)/$(TOP)/orfs PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=$(THREADS)
TOP_LEFS = $(TECH_LEF) $(CELL_LEF) $(SLICE_VIEWS)/xcor_slice.lef

# Top floorplan: outline, slices, rows and power grid
$(TOP)/floorplan.sha: $(TOP)/synth/xcor_top.v $(SLICE_VIEW_FILES) FORCE
	$(call stamp,$< $(SLICE_VIEW_FILES) constraints/xcor_top.sdc $(TOP_FLOW)/config.mk $(TOP_FLOW)/floorplan.tcl \
		$(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/slice_straps.tcl $(SLICE_FLOW)/rows.tcl $(SLICE_FLOW)/tracks.tcl \
		$(SLICE_FLOW)/route_layers.tcl $(SLICE_FLOW)/scan_insert.tcl tools/tools.mk,)

$(TOP)/floorplan.def: $(TOP)/floorplan.sha
	@echo "floorplan-top: building the floorplan"
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth/xcor_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/xcor_top.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan
	DB_FILE=$(TOP_RESULTS)/2_floorplan.odb DEF_FILE=$@ $(LAYOUT_TOOL) -exit flow/save_def.tcl > $(TOP)/floorplan_def.log 2>&1

floorplan-top: $(TOP)/floorplan.def

# Top placement: global placement, port buffers, repair_design, detailed placement
$(TOP)/place.sha: $(TOP)/floorplan.def FORCE
	$(call stamp,$< $(TOP_FLOW)/config.mk $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pin_places.tcl flow/release_pins.tcl $(TOP_FLOW)/scan_stitch.tcl $(TOP_FLOW)/place_skip_io.tcl \
		$(TOP_FLOW)/beam_copies.tcl $(TOP_FLOW)/global_place.tcl $(TOP_FLOW)/detail_place.tcl flow/port_buffers.tcl flow/clock_gates.tcl flow/utilization.tcl flow/reset_tree.tcl flow/spares.tcl \
		flow/report_timing.tcl tools/tools.mk,)

$(TOP)/place.def: $(TOP)/place.sha
	@echo "place-top: placing"
	$(TOP_ORFS) do-place
	DB_FILE=$(TOP_RESULTS)/3_place.odb DEF_FILE=$@ $(LAYOUT_TOOL) -exit flow/save_def.tcl > $(TOP)/place_def.log 2>&1
	@echo "place-top: timing at the slow corner"
	DB_FILE=$(TOP_RESULTS)/3_place.odb SDC_FILE=constraints/xcor_top.sdc SIGNOFF_MODE=func CLOCK_TREE_BUILT=0 \
		LIB_FILES="$(CELL_LIB_SLOW) $(SLICE_VIEWS)/xcor_slice_slow.lib" REPORT_FILE=$(TOP)/place_timing.rpt \
		$(LAYOUT_TOOL) -threads $(THREADS) -exit flow/report_timing.tcl > $(TOP)/place_timing.log 2>&1
	@grep -E '^(clock|outputs|design|cells|utilization)' $(TOP)/place_timing.rpt
	@echo "place-top: timing after a trial repair, which the clock tree stage does not take over"
	$(TOP_ORFS) do-3_6_place_repair_timing > $(TOP)/place_repair.log 2>&1
	DB_FILE=$(TOP_RESULTS)/3_6_place_repair_timing.odb SDC_FILE=constraints/xcor_top.sdc SIGNOFF_MODE=func \
		CLOCK_TREE_BUILT=0 LIB_FILES="$(CELL_LIB_SLOW) $(SLICE_VIEWS)/xcor_slice_slow.lib" \
		REPORT_FILE=$(TOP)/place_repair_timing.rpt \
		$(LAYOUT_TOOL) -threads $(THREADS) -exit flow/report_timing.tcl > $(TOP)/place_repair_timing.log 2>&1
	@grep -E '^(clock|outputs|design|cells)' $(TOP)/place_repair_timing.rpt
	DB_FILE=$(TOP_RESULTS)/3_place.odb $(LAYOUT_TOOL) -exit flow/utilization.tcl > $(TOP)/place_area.log 2>&1
	@grep -E '^utilization' $(TOP)/place_area.log
	@echo "place-top: picture"
	LEF_FILES="$(TOP_LEFS)" DEF_FILE=$@ IMAGE_FILE=$(TOP)/place.png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/picture.tcl > $(TOP)/picture.log 2>&1

place-top: $(TOP)/place.def
	@echo "place-top: $(TOP)/place.def"

# Save a top stage as DEF
define save_top_def
	DB_FILE=$(TOP_RESULTS)/$(1).odb DEF_FILE=$@ $(LAYOUT_TOOL) -exit flow/save_def.tcl > $(TOP)/$(1)_def.log 2>&1
endef

# Report a top stage's timing at the slow corner in functional mode
# $(1) report name, $(2) database, $(3) parasitics
define report_top_timing
	@echo "$(1)-top: timing at the slow corner"
	DB_FILE=$(TOP_RESULTS)/$(2).odb SDC_FILE=constraints/xcor_top.sdc PARASITICS=$(3) SIGNOFF_MODE=func \
		CLOCK_TREE_BUILT=1 LIB_FILES="$(CELL_LIB_SLOW) $(SLICE_VIEWS)/xcor_slice_slow.lib" \
		REPORT_FILE=$(TOP)/$(1)_timing.rpt \
		$(LAYOUT_TOOL) -threads $(THREADS) -exit flow/report_timing.tcl > $(TOP)/$(1)_timing.log 2>&1
	@grep -E '^(clock|outputs|design|cells)' $(TOP)/$(1)_timing.rpt
endef

TOP_LOGS = $(PROJECT_ROOT)/$(TOP)/orfs/logs/ihp-sg13g2/xcor_top/base
TOP_REPORTS = $(PROJECT_ROOT)/$(TOP)/orfs/reports/ihp-sg13g2/xcor_top/base

# Top clock tree, with timing repaired against the constraints read again after it
$(TOP)/cts.sha: $(TOP)/place.def FORCE
	$(call stamp,$< $(TOP_FLOW)/config.mk $(TOP_FLOW)/clock_trunk.tcl flow/clock_taps.tcl $(TOP_FLOW)/post_cts.tcl \
		constraints/xcor_top.sdc flow/report_timing.tcl \
		tools/tools.mk,)

$(TOP)/cts.def: $(TOP)/cts.sha
	@echo "cts-top: building the clock tree"
	$(TOP_ORFS) do-cts
	$(call save_top_def,4_cts)
	$(call report_top_timing,cts,4_cts,placement)

cts-top: $(TOP)/cts.def

# Top global route, with antenna diodes at the slices and timing repaired on its parasitics
$(TOP)/grt.sha: $(TOP)/cts.def FORCE
	$(call stamp,$< $(TOP_FLOW)/config.mk $(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/reroute.tcl flow/port_buffers.tcl flow/report_timing.tcl \
		tools/tools.mk,)

$(TOP)/grt.def: $(TOP)/grt.sha
	@echo "grt-top: global routing"
	$(TOP_ORFS) do-5_1_grt
	$(call save_top_def,5_1_grt)
	@grep -E '^reroute:' $(TOP_LOGS)/5_1_grt.log
	@echo "grt-top: $$(grep -c bbox $(TOP_REPORTS)/congestion_final.rpt) gcells over capacity after the last route"
	$(call report_top_timing,grt,5_1_grt,global_routing)

grt-top: $(TOP)/grt.def

# Top detailed route, antenna repair, repair on the routed wires and fill
$(TOP)/route.sha: $(TOP)/grt.def FORCE
	$(call stamp,$< $(TOP_FLOW)/config.mk $(TOP_FLOW)/post_route.tcl tools/tools.mk,)

$(TOP)/route.def: $(TOP)/route.sha
	@echo "route-top: detailed routing"
	$(TOP_ORFS) do-5_2_route
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_routed.odb
	$(call save_top_def,5_2_route)
	@grep -E 'Number of violations|antenna' $(TOP_LOGS)/5_2_route.log | tail -3

route-top: $(TOP)/route.def

# Top timing ECO on the routed database, then fill
# Each step is a session with one corner and one mode loaded, on parasitics extracted as sign-off's
# corners take them. The routed database is kept, so the ECO starts from it each time.
ECO = $(TOP)/eco
ECO_LIBS_slow = $(TIMING_LIB_slow) $(SLICE_VIEWS)/xcor_slice_slow.lib
ECO_LIBS_fast = $(TIMING_LIB_fast) $(SLICE_VIEWS)/xcor_slice_fast.lib

# $(1) step, $(2) mode, $(3) corner, $(4) database, $(5) database written
define eco_step
	ECO_STEP=$(1) ECO_MODE=$(2) ECO_CORNER=$(3) ECO_DIR=$(ECO) ECO_JUDGED_MODES="func shift" \
		LIB_FILES="$(ECO_LIBS_$(3))" DB_FILE=$(4) ECO_DB_FILE=$(5) \
		SDC_FILE=constraints/xcor_top.sdc TECH_LEF=$(TECH_LEF) SLICE_CLOCK_FILE=$(SLICE_VIEWS)/xcor_slice_$(3).clock \
		$(LAYOUT_TOOL) -threads $(THREADS) -exit flow/eco.tcl > $(ECO)/$(1)_$(2)_$(3)$(6).log 2>&1 \
		|| (tail -20 $(ECO)/$(1)_$(2)_$(3)$(6).log; exit 1)
	@grep -E '^eco: ' $(ECO)/$(1)_$(2)_$(3)$(6).log
endef

$(TOP)/eco.sha: $(TOP)/route.def FORCE
	$(call stamp,$< flow/eco.tcl flow/extract.tcl flow/clock_taps.tcl $(TOP_FLOW)/top.mk constraints/xcor_top.sdc $(SLICE_VIEW_FILES) \
		$(SLICE_VIEWS)/xcor_slice_slow.clock $(SLICE_VIEWS)/xcor_slice_fast.clock \
		$(ECO_LIBS_slow) \
		$(ECO_LIBS_fast) tools/tools.mk,)

$(TOP)/eco.def: $(TOP)/eco.sha
	@echo "eco-top: timing ECO on the routed top"
	@rm -rf $(ECO) && mkdir -p $(ECO)
	$(call eco_step,clock,func,slow,$(TOP_RESULTS)/5_2_route_routed.odb,$(ECO)/clock.odb)
	$(call eco_step,find,func,slow,$(ECO)/clock.odb)
	$(call eco_step,judge,func,fast,$(ECO)/clock.odb)
	$(call eco_step,judge,shift,fast,$(ECO)/clock.odb)
	$(call eco_step,repair,func,slow,$(ECO)/clock.odb,$(ECO)/repair.odb)
	$(call eco_step,hold,func,fast,$(ECO)/repair.odb,$(ECO)/hold_func.odb)
	$(call eco_step,hold,shift,fast,$(ECO)/hold_func.odb,$(ECO)/hold_shift.odb)
	$(call eco_step,antenna,func,slow,$(ECO)/hold_shift.odb,$(ECO)/antenna.odb)
	@echo "eco-top: a second round on what the first round's repair and hold cells left short"
	$(call eco_step,find,func,slow,$(ECO)/antenna.odb,,_2)
	$(call eco_step,judge,func,fast,$(ECO)/antenna.odb,,_2)
	$(call eco_step,judge,shift,fast,$(ECO)/antenna.odb,,_2)
	$(call eco_step,repair,func,slow,$(ECO)/antenna.odb,$(ECO)/repair_2.odb,_2)
	$(call eco_step,hold,func,fast,$(ECO)/repair_2.odb,$(ECO)/hold_func_2.odb,_2)
	$(call eco_step,hold,shift,fast,$(ECO)/hold_func_2.odb,$(ECO)/hold_shift_2.odb,_2)
	$(call eco_step,centre,func,slow,$(ECO)/hold_shift_2.odb,$(TOP_RESULTS)/5_2_route.odb)
	$(call eco_step,report,func,slow,$(TOP_RESULTS)/5_2_route.odb)
	$(call eco_step,report,func,fast,$(TOP_RESULTS)/5_2_route.odb)
	$(call eco_step,report,shift,slow,$(TOP_RESULTS)/5_2_route.odb)
	$(call eco_step,report,shift,fast,$(TOP_RESULTS)/5_2_route.odb)
	@echo "eco-top: fill"
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call save_top_def,5_route)

eco-top: $(TOP)/eco.def

# Top final database, DEF and GDS with the slice merged, at the paths that sign-off reads
$(TOP)/final.def: $(TOP)/eco.def $(SLICE)/final.gds
	@echo "final-top: final database and GDS"
	$(TOP_ORFS) do-finish do-gds
	cp $(TOP_RESULTS)/6_final.def $@
	cp $(TOP_RESULTS)/6_final.gds $(TOP)/final.gds
	$(call report_top_timing,final,6_final,extraction)
	@echo "final-top: picture"
	LEF_FILES="$(TOP_LEFS)" DEF_FILE=$@ IMAGE_FILE=$(TOP)/final.png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/picture.tcl > $(TOP)/final_picture.log 2>&1

final-top: $(TOP)/final.def

# Flat timing of the top with the four slices, from each level's netlist and parasitics
FLAT = $(TOP)/flat
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP)/spef
FLAT_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
FLAT_SLICE_SPEF ?= $(SLICE)/spef
FLAT_MUTATION ?=
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow typ fast

# Corner parasitics of each routed level
# The kit's via resistance and the corners' capacitance, as sign-off extracts them. The routed databases
# are taken as they stand, and no layout stage is started.
# $(1) level folder, $(2) routed database
define corner_spefs
$(1)/spef.sha: FORCE
	$$(call stamp,$(2) flow/extract.tcl flow/write_spef.tcl tools/tools.mk,)

$(1)/spef/slow.spef: $(1)/spef.sha
	DB_FILE=$(2) SPEF_DIR=$(1)/spef TECH_LEF=$(TECH_LEF) $(LAYOUT_TOOL) -exit flow/write_spef.tcl \
		> $(1)/spef.log 2>&1 || (tail -5 $(1)/spef.log; exit 1)
	@grep '^write_spef' $(1)/spef.log

$(1)/spef/typ.spef $(1)/spef/fast.spef: $(1)/spef/slow.spef
endef

$(eval $(call corner_spefs,$(SLICE),$(SLICE_RESULTS)/6_final.odb))
$(eval $(call corner_spefs,$(TOP),$(TOP_RESULTS)/6_final.odb))

# Time one mode at one corner
# $(1) mode, $(2) corner
define flat_run
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
		LIB_FILES="$(TIMING_LIB_$(2)) $(SRAM_LIB_$(2))" SDC_FILE=constraints/xcor_top.sdc \
		TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF)/$(2).spef \
		SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF)/$(2).spef MUTATION=$(FLAT_MUTATION) \
		LATENCY_LIMIT=5.1 SKEW_LIMIT=0.7 SYNC_WINDOW_LIMIT=0.2 REPORT_FILE=$(FLAT)/$(1)_$(2).rpt \
		PAIRS_FILE=$(FLAT)/$(1)_$(2)_pairs.csv CROSSINGS_FILE=$(FLAT)/$(1)_$(2)_crossings.csv \
		$(LAYOUT_TOOL) -threads $(THREADS) -exit flow/flat_timing.tcl > $(FLAT)/$(1)_$(2).log 2>&1 \
		|| (touch $(FLAT)/failed; grep -E 'Error|ERROR' $(FLAT)/$(1)_$(2).log | head -3)
	@grep '^flat_timing' $(FLAT)/$(1)_$(2).log

endef

# Lay out the clock pairs of every run side by side, one row per mode, check and pair
FLAT_TABLE = NR > 1 { row = $$1 FS $$3 FS $$4 FS $$5; if (!(row in rank)) { rank[row] = ++rows; name[rows] = row } \
	if (!($$2 in column)) { column[$$2] = ++columns; corner[columns] = $$2 } slack[row, $$2] = $$6 } \
	END { printf "%-6s %-9s %-9s %-9s", "mode", "check", "launch", "capture"; \
	for (j = 1; j <= columns; j++) printf " %9s", corner[j] " ns"; printf "\n"; \
	for (i = 1; i <= rows; i++) { split(name[i], key, FS); printf "%-6s %-9s %-9s %-9s", key[1], key[2], key[3], key[4]; \
	for (j = 1; j <= columns; j++) printf " %9s", ((name[i], corner[j]) in slack) ? slack[name[i], corner[j]] : "-"; \
	printf "\n" } }

flat-timing: $(foreach corner,$(FLAT_CORNERS),$(FLAT_TOP_SPEF)/$(corner).spef $(FLAT_SLICE_SPEF)/$(corner).spef)
	@rm -rf $(FLAT)
	@mkdir -p $(FLAT)
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_run,$(mode),$(corner))))
	@awk 'NR == 1 || FNR > 1' $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner)_pairs.csv)) \
		> $(FLAT)/clock_pairs.csv || touch $(FLAT)/failed
	@awk -F, '$(FLAT_TABLE)' $(FLAT)/clock_pairs.csv > $(FLAT)/clock_pairs.txt
	@echo "flat-timing: worst slack of each clock pair, $(FLAT)/clock_pairs.txt"
	@cat $(FLAT)/clock_pairs.txt
	@test ! -e $(FLAT)/failed || (echo "flat-timing: FAILED"; exit 1)
	@echo "flat-timing: PASSED"

# Show the flat timing failing on a late clock into a slice and at one crossing flop
# Each case times the functional mode at the slow corner, and the damaged pin must be the one named.
flat-cases:
	@echo "flat-cases: a late clock into u_slice3 must fail"
	! $(MAKE) --no-print-directory flat-timing FLAT=$(TOP)/flat_case FLAT_MODES=func FLAT_CORNERS=slow \
		FLAT_MUTATION=tests/cases/flat/late_slice_clock.tcl
	@grep -q 'slice edges.*FAIL' $(TOP)/flat_case/func_slow.log || (echo "flat-cases: failed for another reason"; exit 1)
	@echo "flat-cases: a late clock at one read-data flop of u_slice2 must fail its crossing"
	! $(MAKE) --no-print-directory flat-timing FLAT=$(TOP)/flat_case_crossing FLAT_MODES=func FLAT_CORNERS=slow \
		FLAT_MUTATION=tests/cases/flat/late_crossing_clock.tcl
	@grep -q '^flat_timing: crossing clk_acc  -> clk_core .*FAIL$$' $(TOP)/flat_case_crossing/func_slow.log \
		&& grep -q '^flat_timing: worst crossing clk_acc -> clk_core .* -> u_slice2/rd_data\[53\]' \
		$(TOP)/flat_case_crossing/func_slow.log || (echo "flat-cases: failed for another reason"; exit 1)
	@echo "flat-cases: a late enable at the register file's read-path gate must fail the gates' setup"
	! $(MAKE) --no-print-directory flat-timing FLAT=$(TOP)/flat_case_gate FLAT_MODES=func FLAT_CORNERS=slow \
		FLAT_MUTATION=tests/cases/flat/late_gate_enable.tcl
	@grep -q '^flat_timing: setup    clock gate enables, .*u_lookup_gate.*FAIL$$' $(TOP)/flat_case_gate/func_slow.log \
		|| (echo "flat-cases: failed for another reason"; exit 1)
	@echo "flat-cases: a late clock at the pulse-sync capture flop must fail the window's early end"
	! $(MAKE) --no-print-directory flat-timing FLAT=$(TOP)/flat_case_sync FLAT_MODES=func FLAT_CORNERS=slow \
		FLAT_MUTATION=tests/cases/flat/late_sync_capture.tcl
	@grep -q '^flat_timing: smp_sync window ends, .*FAIL$$' $(TOP)/flat_case_sync/func_slow.log \
		|| (echo "flat-cases: failed for another reason"; exit 1)
	@echo "flat-cases: PASSED"

.PHONY: scan-top scan-top-case

# Scan shift through the eight top chains and the slice chains behind them
# The results are taken as they stand, and no layout stage is started. A missing file fails the shift.
SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
SCAN_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
SCAN_TOP_CHAINS ?= $(TOP_RESULTS)/scan_chains.txt
SCAN_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
SCAN_SLICE_CHAINS ?= $(SLICE_RESULTS)/scan_chains.txt
SCAN_TOP_WORK ?= $(TOP)/scan
SCAN_TOP_SHIFT = LAYOUT_TOOL=$(LAYOUT_TOOL) tests/scan_shift_top.sh

scan-top:
	@echo "scan-top: shifting through the chains of $(notdir $(SCAN_TOP_NETLIST))"
	$(SCAN_TOP_SHIFT) $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS) $(SCAN_TOP_WORK)

# Show the shift failing on a top chain that skips one flop
# The undamaged database goes the same way first, so the case fails on the damage alone.
scan-top-case:
	@rm -rf $(SCAN_TOP_WORK)_case && mkdir -p $(SCAN_TOP_WORK)_case
	@echo "scan-top-case: the undamaged database must pass"
	@$(SCAN_TOP_SHIFT) $(SCAN_TOP_DB) $(SCAN_TOP_CHAINS) $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS) \
		$(SCAN_TOP_WORK)_case/clean > $(SCAN_TOP_WORK)_case/clean.log 2>&1 \
		|| (tail -5 $(SCAN_TOP_WORK)_case/clean.log; exit 1)
	@echo "scan-top-case: chain 5 without one of its flops must fail one flop short"
	@! MUTATION=tests/cases/scan/skip_flop.tcl $(SCAN_TOP_SHIFT) $(SCAN_TOP_DB) $(SCAN_TOP_CHAINS) \
		$(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS) $(SCAN_TOP_WORK)_case/skip_flop \
		> $(SCAN_TOP_WORK)_case/skip_flop.log 2>&1 || (echo "scan-top-case: the skipped flop passed"; exit 1)
	@grep -h 'chain 5 FAILED' $(SCAN_TOP_WORK)_case/skip_flop.log
	@grep -q 'chain 5 FAILED, measured length [0-9]* is 1 short of' $(SCAN_TOP_WORK)_case/skip_flop.log \
		&& test $$(grep -c 'scan_shift_top: chain [0-7] PASS' $(SCAN_TOP_WORK)_case/skip_flop.log) -eq 7 \
		|| (echo "scan-top-case: failed for another reason"; tail -5 $(SCAN_TOP_WORK)_case/skip_flop.log; exit 1)
	@echo "scan-top-case: PASSED"

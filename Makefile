# Foothill-XCOR build

PROJECT_ROOT := $(CURDIR)
THREADS ?= 4
SIGNOFF_OUT ?= build/signoff

include tools/tools.mk

.PHONY: all utilization-slice synth-slice floorplan-slice place-slice cts-slice grt-slice route-slice eco-slice final-slice clock-slice scan-slice \
	slice-cases synth-top place-top bench assertions assertion-cases early ci signoff clean FORCE
all: place-slice synth-top

# Kit views
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM = RM_IHPSG13_2P_1024x32_c2_bm_bist
CELL_LIB_SLOW = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_SLOW = $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF = $(KIT)/sg13g2_sram/lef/$(SRAM).lef

# Source lists
json_list = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1))
SLICE_RTL = $(call json_list,designs/xcor_slice.json,["files"])
TOP_RTL = $(call json_list,design.json,["files"])

# Content stamps
# A stamp is rewritten only when the digest of its inputs changes, so a stage reruns on new content and
# never on a new file date alone.
define stamp
	@mkdir -p $(dir $@)
	@( sha256sum $(1); echo '$(2)' ) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Count logic cells
# Buffers, tie cells and macros are left out, as the size check counts them.
define count_cells
	@awk '$$3 ~ /^sg13g2_/ && $$3 !~ /^sg13g2_(buf|tie|fill|decap|antenna)/ {n += $$1} END {print "logic cells", n}' $(1)
endef

SLICE = build/xcor_slice
SLICE_RESULTS = $(PROJECT_ROOT)/$(SLICE)/orfs/results/ihp-sg13g2/xcor_slice/base
SLICE_FLOW = flow/xcor_slice
SLICE_ORFS_LOGS = $(PROJECT_ROOT)/$(SLICE)/orfs/logs/ihp-sg13g2/xcor_slice/base
SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/$(SLICE_FLOW)/config.mk \
	WORK_HOME=$(PROJECT_ROOT)/$(SLICE)/orfs PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=$(THREADS)
SLICE_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)

# Write a stage's database as DEF, which sign-off and the picture read
define save_def
	DB_FILE=$(SLICE_RESULTS)/$(1).odb DEF_FILE=$@ $(LAYOUT_TOOL) -exit flow/save_def.tcl > $(SLICE)/$(1)_def.log 2>&1
endef

# Report a stage's timing at the slow corner in functional mode
# $(1) report name, $(2) 1 once the tree is built, $(3) database, $(4) parasitics (placement by default)
define report_timing
	@echo "$(1): timing at the slow corner"
	DB_FILE=$(SLICE_RESULTS)/$(3).odb SDC_FILE=constraints/xcor_slice.sdc PARASITICS=$(4) \
		SIGNOFF_MODE=func CLOCK_TREE_BUILT=$(2) LIB_FILES="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)" \
		REPORT_FILE=$(SLICE)/$(1)_timing.rpt \
		$(LAYOUT_TOOL) -threads $(THREADS) -exit flow/report_timing.tcl > $(SLICE)/$(1)_timing.log 2>&1
	@grep -E '^(clock|outputs|design|cells|utilization)' $(SLICE)/$(1)_timing.rpt
endef

# Slice synthesis
$(SLICE)/synth.sha: FORCE
	$(call stamp,$(SLICE_RTL) constraints/xcor_slice.sdc tools/synth.tcl tools/tools.mk,$(THREADS))

$(SLICE)/synth/xcor_slice.v: $(SLICE)/synth.sha
	@mkdir -p $(SLICE)/synth
	@echo "synth-slice: synthesizing xcor_slice"
	$(call synthesize,xcor_slice,$(SLICE_RTL),$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW),$(SLICE_LEFS),$(PROJECT_ROOT)/constraints/xcor_slice.sdc,$(SLICE)/synth,)
	$(call count_cells,$(SLICE)/synth/xcor_slice.cells.rpt)

synth-slice: $(SLICE)/synth/xcor_slice.v

# Slice floorplan: outline, macros, rows and power grid
$(SLICE)/floorplan.sha: $(SLICE)/synth/xcor_slice.v FORCE
	$(call stamp,$< constraints/xcor_slice.sdc $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/floorplan.tcl $(SLICE_FLOW)/rows.tcl \
		$(SLICE_FLOW)/pdn.tcl $(SLICE_FLOW)/tracks.tcl $(SLICE_FLOW)/route_layers.tcl $(SLICE_FLOW)/scan_insert.tcl \
		$(SLICE_FLOW)/check_supplies.tcl tools/tools.mk,)

$(SLICE)/floorplan.def: $(SLICE)/floorplan.sha
	@echo "floorplan-slice: building the floorplan"
	@mkdir -p $(SLICE_RESULTS)
	cp $(SLICE)/synth/xcor_slice.v $(SLICE_RESULTS)/1_2_yosys.v
	cp constraints/xcor_slice.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_ORFS) do-1_synth do-floorplan
	$(call save_def,2_floorplan)

floorplan-slice: $(SLICE)/floorplan.def

# Slice placement: global placement, port buffers, repair_design, detailed placement
$(SLICE)/place.sha: $(SLICE)/floorplan.def FORCE
	$(call stamp,$< $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/pins.tcl $(SLICE_FLOW)/pin_places.tcl flow/release_pins.tcl $(SLICE_FLOW)/scan_stitch.tcl $(SLICE_FLOW)/check_placed.tcl \
		$(SLICE_FLOW)/global_place.tcl flow/port_buffers.tcl flow/reset_tree.tcl flow/spares.tcl \
		$(SLICE_FLOW)/check_supplies.tcl flow/report_timing.tcl flow/picture.tcl tools/tools.mk,)

$(SLICE)/place.def: $(SLICE)/place.sha
	@echo "place-slice: placing"
	$(SLICE_ORFS) do-place
	$(call save_def,3_place)
	$(call report_timing,place,0,3_place)
	@echo "place-slice: picture"
	LEF_FILES="$(SLICE_LEFS)" DEF_FILE=$@ IMAGE_FILE=$(SLICE)/place.png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/picture.tcl > $(SLICE)/picture.log 2>&1

place-slice: $(SLICE)/place.def

# Slice clock tree, with timing repaired against the constraints read again after it
$(SLICE)/cts.sha: $(SLICE)/place.def FORCE
	$(call stamp,$< $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/post_cts.tcl constraints/xcor_slice.sdc flow/report_timing.tcl tools/tools.mk,)

$(SLICE)/cts.def: $(SLICE)/cts.sha
	@echo "cts-slice: building the clock tree"
	$(SLICE_ORFS) do-cts
	$(call save_def,4_cts)
	$(call report_timing,cts,1,4_cts)

cts-slice: $(SLICE)/cts.def

# Slice global route, with timing repaired on its parasitics and antennas repaired
$(SLICE)/grt.sha: $(SLICE)/cts.def FORCE
	$(call stamp,$< $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/global_route.tcl $(SLICE_FLOW)/reroute.tcl flow/port_buffers.tcl \
		flow/report_timing.tcl tools/tools.mk,)

$(SLICE)/grt.def: $(SLICE)/grt.sha
	@echo "grt-slice: global routing"
	$(SLICE_ORFS) do-5_1_grt
	$(call save_def,5_1_grt)
	@grep -E '^Total +[0-9]|GRT-9010' $(SLICE_ORFS_LOGS)/5_1_grt.log | tail -1
	$(call report_timing,grt,1,5_1_grt,global_routing)

grt-slice: $(SLICE)/grt.def

# Slice detailed route and antenna repair
$(SLICE)/route.def: $(SLICE)/grt.def
	@echo "route-slice: detailed routing"
	$(SLICE_ORFS) do-5_2_route
	cp $(SLICE_RESULTS)/5_2_route.odb $(SLICE_RESULTS)/5_2_route_routed.odb
	$(call save_def,5_2_route)
	@grep -E 'Number of violations|antenna' $(SLICE_ORFS_LOGS)/5_2_route.log | tail -3

route-slice: $(SLICE)/route.def

# Slice ECO on the routed database, then fill
# Slew, capacitance and setup are repaired on the corner parasitics that sign-off extracts, in a session
# with the slow corner alone, and the result is timed at both corners in both modes.
SLICE_ECO = $(SLICE)/eco
SLICE_ECO_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB_SLOW)
SLICE_ECO_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib

# $(1) step, $(2) mode, $(3) corner, $(4) database, $(5) database written
define slice_eco_step
	ECO_STEP=$(1) ECO_MODE=$(2) ECO_CORNER=$(3) ECO_DIR=$(SLICE_ECO) ECO_JUDGED_MODES="" \
		LIB_FILES="$(SLICE_ECO_LIBS_$(3))" DB_FILE=$(4) ECO_DB_FILE=$(5) \
		SDC_FILE=constraints/xcor_slice.sdc TECH_LEF=$(TECH_LEF) \
		$(LAYOUT_TOOL) -threads $(THREADS) -exit flow/eco.tcl > $(SLICE_ECO)/$(1)_$(2)_$(3).log 2>&1 \
		|| (tail -20 $(SLICE_ECO)/$(1)_$(2)_$(3).log; exit 1)
	@grep -E '^eco: ' $(SLICE_ECO)/$(1)_$(2)_$(3).log
endef

$(SLICE)/eco.sha: $(SLICE)/route.def FORCE
	$(call stamp,$< flow/eco.tcl flow/extract.tcl constraints/xcor_slice.sdc $(SLICE_ECO_LIBS_slow) \
		$(SLICE_ECO_LIBS_fast) tools/tools.mk,)

$(SLICE)/eco.def: $(SLICE)/eco.sha
	@echo "eco-slice: repair on the routed slice"
	@rm -rf $(SLICE_ECO) && mkdir -p $(SLICE_ECO)
	$(call slice_eco_step,repair,func,slow,$(SLICE_RESULTS)/5_2_route_routed.odb,$(SLICE_RESULTS)/5_2_route.odb)
	$(call slice_eco_step,report,func,fast,$(SLICE_RESULTS)/5_2_route.odb)
	$(call slice_eco_step,report,shift,slow,$(SLICE_RESULTS)/5_2_route.odb)
	$(call slice_eco_step,report,shift,fast,$(SLICE_RESULTS)/5_2_route.odb)
	@echo "eco-slice: fill"
	$(SLICE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call save_def,5_route)

eco-slice: $(SLICE)/eco.def

# Slice final database, DEF and GDS at the paths that sign-off reads
$(SLICE)/final.def: $(SLICE)/eco.def
	@echo "final-slice: final database and GDS"
	$(SLICE_ORFS) do-finish do-gds
	cp $(SLICE_RESULTS)/6_final.def $@
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE)/final.gds
	$(call report_timing,final,1,6_final,extraction)
	$(MAKE) --no-print-directory clock-slice

final-slice: $(SLICE)/final.def

# Standard-cell utilization of the routed slice, fill left out, against the specification's 52%
SLICE_UTIL_TARGET ?= 52
SLICE_UTIL_TOLERANCE ?= 0.5

utilization-slice: $(SLICE)/final.def
	DB_FILE=$(SLICE_RESULTS)/6_final.odb UTIL_TARGET=$(SLICE_UTIL_TARGET) UTIL_TOLERANCE=$(SLICE_UTIL_TOLERANCE) \
		$(LAYOUT_TOOL) -exit flow/utilization.tcl > $(SLICE)/utilization.log 2>&1 \
		|| (tail -5 $(SLICE)/utilization.log; exit 1)
	@grep -E '^(outline|cells|utilization)' $(SLICE)/utilization.log

# Clock tree figures of the latest stage with a tree
SLICE_TREE_DB = $(lastword $(wildcard $(SLICE_RESULTS)/4_cts.odb $(SLICE_RESULTS)/6_final.odb))
SLICE_CLOCK_CHECK = LIB_FILES="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)" SDC_FILE=constraints/xcor_slice.sdc \
	LATENCY_LIMIT=5.1 SKEW_LIMIT=0.7 $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/clock_report.tcl

clock-slice: $(SLICE)/cts.def
	@echo "clock-slice: insertion delay and skew of $(notdir $(SLICE_TREE_DB))"
	DB_FILE=$(SLICE_TREE_DB) REPORT_FILE=$(SLICE)/clock.rpt $(SLICE_CLOCK_CHECK) > $(SLICE)/clock.log 2>&1 \
		|| (grep clock_report $(SLICE)/clock.log; exit 1)
	@grep clock_report $(SLICE)/clock.log

# Scan shift through both chains of the latest netlist
SLICE_SCAN_DB = $(lastword $(wildcard $(SLICE_RESULTS)/3_place.odb $(SLICE_RESULTS)/6_final.odb))

scan-slice: $(SLICE)/place.def
	@echo "scan-slice: shifting through the chains of $(notdir $(SLICE_SCAN_DB))"
	LAYOUT_TOOL=$(LAYOUT_TOOL) tests/scan_shift.sh $(SLICE_SCAN_DB) $(SLICE_RESULTS)/scan_chains.txt $(SLICE)/scan

# Layout gates and scan against damaged inputs
slice-cases: $(SLICE)/cts.def
	LAYOUT_TOOL=$(LAYOUT_TOOL) tests/slice_cases.sh

# Top synthesis, with the slice as a black box read from its timing view once one is built
TOP = build/xcor_top
SLICE_VIEW = $(wildcard $(SLICE)/views/xcor_slice_slow.lib)

$(TOP)/synth.sha: FORCE
	$(call stamp,$(TOP_RTL) $(SLICE_VIEW) constraints/xcor_top.sdc tools/synth.tcl tools/tools.mk,$(THREADS))

$(TOP)/synth/xcor_top.v: $(TOP)/synth.sha
	@mkdir -p $(TOP)/synth
	@echo "synth-top: synthesizing xcor_top with xcor_slice as a black box"
	$(call synthesize,xcor_top,$(TOP_RTL),$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(SLICE_VIEW),$(SLICE_LEFS),$(PROJECT_ROOT)/constraints/xcor_top.sdc,$(TOP)/synth,xcor_slice)
	$(call count_cells,$(TOP)/synth/xcor_top.cells.rpt)

synth-top: $(TOP)/synth/xcor_top.v

# Top layout and the slice's views
include flow/xcor_top/top.mk

# Testbench on the RTL
bench:
	signoff run signoff/xcor_top.toml --only design,bench --out build/bench

# Testbench with the RTL's assertions on
BENCH_FILES = $(call json_list,design.json,["bench"]["files"])
BENCH_TESTS = $(patsubst +test=%,%,$(filter +test=%,$(call json_list,design.json,["bench"]["plusargs"])))
ASSERTIONS_OUT ?= build/assertions

assertions:
	$(ASSERTIONS_SCRIPT) $(ASSERTIONS_OUT) "$(TOP_RTL) $(BENCH_FILES)" xcor_tb "$(BENCH_TESTS)" +period_ns=5.714

# Assertions on damaged copies of the RTL
# Each case patches a copy, runs one test, and must trip the assertion that it names.
ASSERTION_CASE ?= build/cases/assertions

# $(1) patch, $(2) assertion, $(3) test
define assertion_case
	@rm -rf $(ASSERTION_CASE)/$(1) && mkdir -p $(ASSERTION_CASE)/$(1)
	cp -r rtl $(ASSERTION_CASE)/$(1)/
	cd $(ASSERTION_CASE)/$(1) && patch -p1 -s < $(PROJECT_ROOT)/tests/cases/assertions/$(1).patch
	@if $(ASSERTIONS_SCRIPT) --no-site-check $(ASSERTION_CASE)/$(1)/run \
		"$(addprefix $(ASSERTION_CASE)/$(1)/,$(TOP_RTL)) $(BENCH_FILES)" xcor_tb $(3) +period_ns=5.714 \
		> $(ASSERTION_CASE)/$(1)/run.log 2>&1; then \
		echo "assertion-cases: $(1) passed"; exit 1; \
	elif grep "$(2) fired" $(ASSERTION_CASE)/$(1)/run.log; then \
		echo "assertion-cases: $(1) trips $(2), as it must"; \
	else \
		tail -5 $(ASSERTION_CASE)/$(1)/run.log; \
		echo "assertion-cases: $(1) failed, but not on $(2)"; exit 1; \
	fi

endef

assertion-cases:
	$(call assertion_case,smp_edge_after_release,u_clock_gen.smp_after_release,release)
	$(call assertion_case,access_data_after_release,register_file_quiet,reset)
	$(call assertion_case,read_at_release,register_read_late,reset)

# Constraints and taps before routing
early: $(SLICE)/place.def $(TOP)/synth/xcor_top.v
	signoff run signoff/xcor_slice.toml --early $(SLICE)/place.def --out $(SIGNOFF_OUT)/xcor_slice.early
	signoff run signoff/xcor_top.toml --early $(TOP)/synth/xcor_top.v --out $(SIGNOFF_OUT)/xcor_top.early

CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

# Checks of every landing
# The bench, its mutants and the lock first; then the slice through placement with its equivalence,
# floorplan and scan checks, the early sign-off of both levels, and each own check on damaged inputs.
ci:
	@echo "ci: bench, mutants, coverage and lock"
	signoff run signoff/xcor_top.toml --only $(CI_FUNCTION_CHECKS) --out build/ci/bench -j $(THREADS)
	@echo "ci: slice through placement"
	$(MAKE) place-slice
	$(MAKE) equiv-slice check-floorplan-slice scan-slice four-state assertions
	@echo "ci: early sign-off of both levels"
	$(MAKE) synth-top
	$(MAKE) early SIGNOFF_OUT=build/ci
	@echo "ci: own checks on damaged inputs"
	$(MAKE) check-cases four-state-case assertion-cases slice-cases feed-points-case spares-case
	@echo "ci: all checks passed"

# Full sign-off of each level
# Both levels are built to GDS first, the slice ahead of the top, which reads its views and its GDS. The
# slice's sign-off then runs beside the top's layout and the own checks, and the top's sign-off follows,
# because its LVS needs the slice's passing run. The hand-off views are written last and held to both
# runs. The target fails at the end if any check failed.
OWN_CHECKS = clock-slice utilization-slice scan-slice scan-top flat-timing four-state assertions feed-points reset-tree-slice reset-tree-top spares
SIGNOFF_JOBS ?= 8

signoff:
	@echo "signoff: start $$(date -u +%FT%TZ)"
	$(MAKE) final-slice
	$(MAKE) slice-views
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	echo "signoff: xcor_slice sign-off and xcor_top layout side by side $$(date -u +%FT%TZ)"; \
	signoff run signoff/xcor_slice.toml --out $(SIGNOFF_OUT)/xcor_slice -j $(SIGNOFF_JOBS) \
		> $(SIGNOFF_OUT)/xcor_slice.log 2>&1 & slice=$$!; \
	$(MAKE) final-top || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || { echo "signoff: $$check FAILED"; status=1; }; done; \
	wait $$slice || status=1; \
	tail -1 $(SIGNOFF_OUT)/xcor_slice.log; \
	echo "signoff: xcor_top sign-off $$(date -u +%FT%TZ)"; \
	signoff run signoff/xcor_top.toml --out $(SIGNOFF_OUT)/xcor_top -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) handoff handoff-check || { echo "signoff: handoff-check FAILED"; status=1; }; \
	echo "signoff: end $$(date -u +%FT%TZ), status $$status"; \
	exit $$status

clean:
	rm -rf $(SLICE) $(TOP) build/bench build/ci

FORCE:

# Project checks
include checks.mk

# Power by group and load rates
include power.mk

# Hand-off views
include handoff.mk

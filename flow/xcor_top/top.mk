# Top layout and slice views

.PHONY: slice-views floorplan-top place-top

# Corner libraries
CELL_LIB_typ = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_LIB_slow = $(CELL_LIB_SLOW)
SRAM_LIB_typ = $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
SRAM_LIB_fast = $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
SRAM_LIB_slow = $(SRAM_LIB_SLOW)

# Slice views from its latest database
# The views describe the stage database written last, so that a stage left over from an earlier run of
# the slice never stands in for a newer one. A routed slice brings its extracted parasitics.
SLICE_VIEWS = $(SLICE)/views
SLICE_STAGES = $(wildcard $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/5_route.odb \
	$(SLICE_RESULTS)/4_cts.odb $(SLICE_RESULTS)/3_place.odb)
SLICE_DB = $(if $(SLICE_STAGES),$(firstword $(shell ls -t $(SLICE_STAGES))))
SLICE_SPEF = $(if $(filter %/6_final.odb,$(SLICE_DB)),$(wildcard $(SLICE_RESULTS)/6_final.spef))
SLICE_VIEW_FILES = $(SLICE_VIEWS)/xcor_slice.lef $(foreach corner,slow typ fast,$(SLICE_VIEWS)/xcor_slice_$(corner).lib)

$(SLICE_VIEWS)/views.sha: FORCE
	$(call stamp,$(SLICE_DB) $(SLICE_SPEF) constraints/xcor_slice.sdc flow/slice_views.tcl tools/tools.mk,)

# Write each corner in a session of its own, and the abstract with the slow corner
$(SLICE_VIEWS)/xcor_slice_%.lib: $(SLICE_VIEWS)/views.sha
	@test -n "$(SLICE_DB)" || (echo "slice-views: the slice has no placed database yet"; exit 1)
	@echo "slice-views: $* corner from $(notdir $(SLICE_DB))"
	VIEW_CORNER=$* DB_FILE=$(SLICE_DB) SPEF_FILE="$(SLICE_SPEF)" VIEWS_DIR=$(SLICE_VIEWS) \
		SDC_FILE=constraints/xcor_slice.sdc SDC_FOR_VIEWS=1 LIB_FILES="$(CELL_LIB_$*) $(SRAM_LIB_$*)" \
		LEF_FILE=$(if $(filter slow,$*),$(SLICE_VIEWS)/xcor_slice.lef) \
		$(LAYOUT_TOOL) -threads $(THREADS) -exit flow/slice_views.tcl > $(SLICE_VIEWS)/$*.log 2>&1 \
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
		$(SLICE_FLOW)/route_layers.tcl tools/tools.mk,)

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
	$(call stamp,$< $(TOP_FLOW)/config.mk $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/utilization.tcl flow/report_timing.tcl \
		tools/tools.mk,)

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
	DB_FILE=$(TOP_RESULTS)/3_place.odb $(LAYOUT_TOOL) -exit $(TOP_FLOW)/utilization.tcl > $(TOP)/place_area.log 2>&1
	@grep -E '^utilization' $(TOP)/place_area.log
	@echo "place-top: picture"
	LEF_FILES="$(TOP_LEFS)" DEF_FILE=$@ IMAGE_FILE=$(TOP)/place.png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/picture.tcl > $(TOP)/picture.log 2>&1

place-top: $(TOP)/place.def
	@echo "place-top: $(TOP)/place.def"

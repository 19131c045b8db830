# Hand-off views of both levels

.PHONY: handoff handoff-check handoff-cases pin-table output-drive constraint-compare

HANDOFF = build/handoff
HANDOFF_LEVELS = xcor_slice xcor_top
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift

# Final results of each level
# The hand-off takes them as they stand and starts no layout stage. They are named by their absolute
# paths, which no rule of the layout flow matches, so a missing one stops the hand-off instead of
# starting a build.
level_results = $(PROJECT_ROOT)/build/$(1)/orfs/results/ihp-sg13g2/$(1)/base
corner_key = $(firstword $(subst _, ,$(1)))
level_spef = $(PROJECT_ROOT)/build/$(1)/spef/$(call corner_key,$(2)).spef
level_inputs = $(PROJECT_ROOT)/build/$(1)/final.def $(PROJECT_ROOT)/build/$(1)/final.gds \
	$(call level_results,$(1))/6_final.odb \
	$(foreach corner,$(HANDOFF_CORNERS),$(call level_spef,$(1),$(corner)))
HANDOFF_INPUTS = $(foreach level,$(HANDOFF_LEVELS),$(call level_inputs,$(level)))

$(HANDOFF_INPUTS):
	@echo "handoff: $@ is missing; build the level with make final-slice, final-top and flat-timing first"
	@exit 1

# Timing views of both modes
# The functional view keeps the plain name, and the shift view is named after its mode.
view_infix = $(if $(filter shift,$(1)),shift_)
level_libs = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=_$(call view_infix,$(mode))%.lib))

level_files = $(foreach suffix,.gds .lef .v $(HANDOFF_MODES:%=_%.sdc) .pins \
	$(level_libs) $(HANDOFF_CORNERS:%=_%.spef),$(HANDOFF)/$(1)/$(1)$(suffix))

# Write one corner's Liberty of one mode, and with the functional slow corner the abstract
# $(1) level, $(2) corner, $(3) Liberty of the blocks and memories inside the level, $(4) mode
define write_views
	@echo "handoff: $(1) $(2) $(4) timing view"
	$(if $(call view_infix,$(4)),SIGNOFF_MODE=$(4)) LEVEL=$(1) VIEW_CORNER=$(2) \
		DB_FILE=$(call level_results,$(1))/6_final.odb \
		SPEF_FILE=$(call level_spef,$(1),$(2)) VIEWS_DIR=$(HANDOFF)/$(1) \
		SDC_FILE=constraints/$(1).sdc SDC_FOR_VIEWS=1 LIB_FILES="$(TIMING_LIB_$(call corner_key,$(2))) $(3)" \
		LEF_FILE=$(if $(call view_infix,$(4)),,$(if $(filter slow,$(call corner_key,$(2))),$(HANDOFF)/$(1)/$(1).lef)) \
		$(LAYOUT_TOOL) -threads $(THREADS) -exit flow/block_views.tcl \
		> $(HANDOFF)/$(1)/$(call view_infix,$(4))$(2).log 2>&1 \
		|| (tail -20 $(HANDOFF)/$(1)/$(call view_infix,$(4))$(2).log; exit 1)
endef

# Timing views of each corner and mode
# The top's session reads the slice's view of the same corner and mode, so its arcs run into and out of
# the slices.
# $(1) corner, $(2) mode
define view_rules
$(HANDOFF)/xcor_slice/xcor_slice_$(call view_infix,$(2))$(1).lib: $(call level_results,xcor_slice)/6_final.odb \
		$(call level_spef,xcor_slice,$(1)) constraints/xcor_slice.sdc flow/block_views.tcl
	@mkdir -p $$(@D)
	$$(call write_views,xcor_slice,$(1),$(SRAM_LIB_$(call corner_key,$(1))),$(2))

$(HANDOFF)/xcor_top/xcor_top_$(call view_infix,$(2))$(1).lib: $(call level_results,xcor_top)/6_final.odb \
		$(call level_spef,xcor_top,$(1)) $(HANDOFF)/xcor_slice/xcor_slice_$(call view_infix,$(2))$(1).lib \
		constraints/xcor_top.sdc flow/block_views.tcl
	@mkdir -p $$(@D)
	$$(call write_views,xcor_top,$(1),$(HANDOFF)/xcor_slice/xcor_slice_$(call view_infix,$(2))$(1).lib,$(2))
endef

$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call view_rules,$(corner),$(mode)))))

# Parasitics of each corner
# $(1) corner
define corner_rules
$(HANDOFF)/xcor_slice/xcor_slice_$(1).spef: $(call level_spef,xcor_slice,$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/xcor_top/xcor_top_$(1).spef: $(call level_spef,xcor_top,$(1))
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call corner_rules,$(corner))))

# The abstract, written in the slow corner's session, and copies of the final results
define level_rules
$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/$(1)_slow_1p08V_125C.lib ;

$(HANDOFF)/$(1)/$(1).gds: $(PROJECT_ROOT)/build/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(call level_results,$(1))/6_final.odb flow/handoff_netlist.tcl
	@mkdir -p $$(@D)
	DB_FILE=$$< NETLIST_FILE=$$@ $(LAYOUT_TOOL) -exit flow/handoff_netlist.tcl > $(HANDOFF)/$(1)/netlist.log 2>&1 \
		|| (tail -5 $(HANDOFF)/$(1)/netlist.log; rm -f $$@; exit 1)

$(HANDOFF)/$(1)/$(1).pins: $(PROJECT_ROOT)/build/$(1)/final.def flow/pin_order.py
	@mkdir -p $$(@D)
	python3 flow/pin_order.py $(1) $$< $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call level_rules,$(level))))

# Plain constraints of each mode
# Each file is written from a session that times its mode on the routed layout at the slow and fast
# corners together, with every query, budget and mode choice of the level's constraints resolved.
PLAIN_CORNERS = slow_1p08V_125C fast_1p32V_m40C
plain_slice_view = $(if $(filter xcor_top,$(1)),$(HANDOFF)/xcor_slice/xcor_slice_$(call view_infix,$(2))$(3).lib)

# Name each corner's Liberty and parasitics for a session of both corners
# $(1) level, $(2) mode, $(3) parasitics of a corner, as a function of level and corner
corner_files = CORNERS="$(foreach corner,$(PLAIN_CORNERS),$(call corner_key,$(corner)))" \
	$(foreach corner,$(PLAIN_CORNERS),LIB_FILES_$(call corner_key,$(corner))="$(TIMING_LIB_$(call corner_key,$(corner))) \
		$(SRAM_LIB_$(call corner_key,$(corner))) $(call plain_slice_view,$(1),$(2),$(corner))" \
		SPEF_FILE_$(call corner_key,$(corner))=$(call $(3),$(1),$(corner)))

# $(1) level, $(2) mode
define plain_rules
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(call level_results,$(1))/6_final.odb constraints/$(1).sdc flow/plain_sdc.tcl \
		$(foreach corner,$(PLAIN_CORNERS),$(call level_spef,$(1),$(corner)) $(call plain_slice_view,$(1),$(2),$(corner)))
	@mkdir -p $$(@D)
	LEVEL=$(1) SIGNOFF_MODE=$(2) $(call corner_files,$(1),$(2),level_spef) \
		DB_FILE=$(call level_results,$(1))/6_final.odb SDC_FILE=constraints/$(1).sdc OUT_FILE=$$@ \
		$(LAYOUT_TOOL) -threads $(THREADS) -exit flow/plain_sdc.tcl > $(HANDOFF)/$(1)/$(2)_sdc.log 2>&1 \
		|| (tail -5 $(HANDOFF)/$(1)/$(2)_sdc.log; rm -f $$@; exit 1)
	@grep -h '^plain_sdc: wrote' $(HANDOFF)/$(1)/$(2)_sdc.log
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call plain_rules,$(level),$(mode)))))

handoff: $(foreach level,$(HANDOFF_LEVELS),$(call level_files,$(level)))
	@echo "handoff: views of $(HANDOFF_LEVELS) in $(HANDOFF)"

# Pin table of the integration notes, from the pin order of both levels
pin-table: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).pins)
	@python3 flow/pin_order.py --table $^

# Views against each level
# The abstract is held to the routed DEF, and each Liberty to the port paths of the level's sign-off in
# the same corner and mode, which must have timed the same DEF. The slice's functional views must also be
# the ones that the top's layout and sign-off read.
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOFF_GROSS ?= 0.25
HANDOFF_CELL_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(TIMING_LIB_$(call corner_key,$(corner))))
HANDOFF_SAME_xcor_slice = $(HANDOFF)/xcor_slice/xcor_slice.lef=$(SLICE_VIEWS)/xcor_slice.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/xcor_slice/xcor_slice_$(corner).lib=$(SLICE_VIEWS)/xcor_slice_$(call corner_key,$(corner)).lib)

# $(1) level
define compare_views
	python3 flow/compare_views.py $(1) --def build/$(1)/final.def --lef $(HANDOFF)/$(1)/$(1).lef \
		--liberty $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
			$(mode)/$(corner)=$(HANDOFF)/$(1)/$(1)_$(call view_infix,$(mode))$(corner).lib)) \
		--cell-liberty $(HANDOFF_CELL_LIBS) --signoff $(HANDOFF_SIGNOFF)/$(1) --gross $(HANDOFF_GROSS) \
		$(if $(HANDOFF_SAME_$(1)),--same $(HANDOFF_SAME_$(1))) --report $(HANDOFF)/$(1)/compare.rpt \
		|| touch $(HANDOFF)/check_failed

endef

# Output drive of each level
# Every output must leave through a buffer that drives its pin alone and stands within
# OUTPUT_DRIVE_LIMIT_UM of it, where the port's own wire adds a few femtofarads and the timing view,
# which leaves that wire out, loses a few picoseconds. The report lists the worst ten outputs by slew at
# the pin on the slow corner's parasitics, and counts the rest.
OUTPUT_DRIVE_LIMIT_UM ?= 40
OUTPUT_DRIVE_LIBS_xcor_slice = $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
OUTPUT_DRIVE_LIBS_xcor_top = $(CELL_LIB_SLOW) $(HANDOFF)/xcor_slice/xcor_slice_slow_1p08V_125C.lib

# $(1) level, $(2) database, $(3) report
define output_drive
	@mkdir -p $(dir $(3))
	LIB_FILES="$(OUTPUT_DRIVE_LIBS_$(1))" DB_FILE=$(2) SDC_FILE=constraints/$(1).sdc \
		SPEF_FILE=$(call level_spef,$(1),slow_1p08V_125C) REPORT_FILE=$(3) OUTPUT_DRIVE_LIMIT_UM=$(OUTPUT_DRIVE_LIMIT_UM) \
		$(LAYOUT_TOOL) -threads $(THREADS) -exit flow/output_drive.tcl > $(basename $(3)).log 2>&1 \
		|| (grep -h 'output_drive: ' $(basename $(3)).log | tail -4; exit 1)
	@grep -h 'output_drive: ' $(basename $(3)).log | tail -1

endef

output-drive: $(HANDOFF)/xcor_slice/xcor_slice_slow_1p08V_125C.lib
	$(foreach level,$(HANDOFF_LEVELS),$(call output_drive,$(level),$(call level_results,$(level))/6_final.odb,$(HANDOFF)/$(level)/output_drive.rpt))

# Plain constraints against the source constraints
# Each level and mode is timed three times, in fresh sessions of both corners with only the hand-off
# netlist, Liberty and parasitics: under the source constraints and under the plain file in the layout
# tool's timer, whose worst slacks of every clock pair and port group must agree at each corner, and under
# the plain file in OpenSTA, which must read it, the netlist and the parasitics without a warning.
CONSTRAINT_CHECK = $(HANDOFF)/constraints
CONSTRAINT_TOLERANCE ?= 0.005
PLAIN_TIMER = sta -no_init
handoff_spef = $(HANDOFF)/$(1)/$(1)_$(2).spef

# $(1) level, $(2) mode, $(3) constraints, $(4) report, $(5) timer, $(6) mode of the source
define constraint_slacks
	LEVEL=$(1) NETLIST=$(HANDOFF)/$(1)/$(1).v $(call corner_files,$(1),$(2),handoff_spef) \
		SDC_FILE=$(3) SIGNOFF_MODE=$(6) REPORT_FILE=$(4) $(5) -exit flow/constraint_slacks.tcl > $(basename $(4)).log 2>&1 \
		|| (tail -5 $(basename $(4)).log; touch $(dir $(4))failed)
endef

# $(1) level, $(2) mode, $(3) plain constraints
define compare_constraints
	@echo "constraint-compare: $(1) $(2)"
	$(call constraint_slacks,$(1),$(2),constraints/$(1).sdc,$(CONSTRAINT_CHECK)/$(1)_$(2)_source.txt,$(LAYOUT_TOOL) -threads $(THREADS),$(2))
	$(call constraint_slacks,$(1),$(2),$(3),$(CONSTRAINT_CHECK)/$(1)_$(2)_plain.txt,$(LAYOUT_TOOL) -threads $(THREADS),)
	$(call constraint_slacks,$(1),$(2),$(3),$(CONSTRAINT_CHECK)/$(1)_$(2)_opensta.txt,$(PLAIN_TIMER),)
	@! grep -E '^(Warning|Error)' $(CONSTRAINT_CHECK)/$(1)_$(2)_opensta.log \
		|| (echo "constraint-compare: OpenSTA warns on the hand-off files of $(1) $(2)"; touch $(CONSTRAINT_CHECK)/failed)
	@python3 flow/compare_constraints.py "$(1) $(2)" $(CONSTRAINT_CHECK)/$(1)_$(2)_source.txt \
		$(CONSTRAINT_CHECK)/$(1)_$(2)_plain.txt --tolerance $(CONSTRAINT_TOLERANCE) \
		| tee -a $(CONSTRAINT_CHECK)/compare.rpt | tail -4; test $${PIPESTATUS[0]} -eq 0 || touch $(CONSTRAINT_CHECK)/failed

endef

constraint-compare: SHELL = /bin/bash
constraint-compare: $(foreach level,$(HANDOFF_LEVELS),$(call level_files,$(level)))
	@rm -rf $(CONSTRAINT_CHECK) && mkdir -p $(CONSTRAINT_CHECK)
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
		$(call compare_constraints,$(level),$(mode),$(HANDOFF)/$(level)/$(level)_$(mode).sdc)))
	@test ! -e $(CONSTRAINT_CHECK)/failed || (echo "constraint-compare: FAILED"; exit 1)
	@echo "constraint-compare: PASSED"

handoff-check: $(foreach level,$(HANDOFF_LEVELS),$(call level_files,$(level)))
	@rm -f $(HANDOFF)/check_failed
	$(MAKE) --no-print-directory output-drive || touch $(HANDOFF)/check_failed
	$(MAKE) --no-print-directory constraint-compare || touch $(HANDOFF)/check_failed
	$(foreach level,$(HANDOFF_LEVELS),$(call compare_views,$(level)))
	@test ! -e $(HANDOFF)/check_failed || (echo "handoff-check: FAILED"; exit 1)
	@echo "handoff-check: PASSED"

# Show the comparison failing on a damaged abstract, on a Liberty of the wrong corner and on a shift view
# with one slow arc
# The undamaged abstract and shift view go the same way first, so each case fails on its damage alone.
VIEW_CASES = build/cases/views

# $(1) case, $(2) the message it must give, $(3) arguments
define view_case
	@echo "handoff-cases: $(1) must fail"
	@! python3 flow/compare_views.py xcor_slice --def build/xcor_slice/final.def $(3) \
		--report $(VIEW_CASES)/$(1).rpt > $(VIEW_CASES)/$(1).log 2>&1 || (echo "handoff-cases: $(1) passed"; exit 1)
	@grep -h 'FAIL' $(VIEW_CASES)/$(1).log | head -3
	@grep -q '$(2)' $(VIEW_CASES)/$(1).log || (echo "handoff-cases: $(1) failed for another reason"; exit 1)

endef

SHIFT_CASE_VIEW = $(HANDOFF)/xcor_slice/xcor_slice_shift_slow_1p08V_125C.lib
VIEW_CASE_TIMING = --cell-liberty $(HANDOFF_CELL_LIBS) --signoff $(HANDOFF_SIGNOFF)/xcor_slice --gross $(HANDOFF_GROSS)

handoff-cases: $(HANDOFF)/xcor_slice/xcor_slice.lef $(HANDOFF)/xcor_slice/xcor_slice_fast_1p32V_m40C.lib $(SHIFT_CASE_VIEW) \
		$(HANDOFF)/xcor_top/xcor_top_func.sdc
	@rm -rf $(VIEW_CASES) && mkdir -p $(VIEW_CASES)
	@echo "handoff-cases: the undamaged abstract and shift view must pass"
	@python3 flow/compare_views.py xcor_slice --def build/xcor_slice/final.def --lef $< \
		--liberty shift/slow_1p08V_125C=$(SHIFT_CASE_VIEW) $(VIEW_CASE_TIMING) \
		--report $(VIEW_CASES)/clean.rpt > $(VIEW_CASES)/clean.log 2>&1 || (tail -5 $(VIEW_CASES)/clean.log; exit 1)
	python3 tests/cases/views/move_pin.py $< $(VIEW_CASES)/move_pin.lef
	python3 tests/cases/views/drop_strap.py $< $(VIEW_CASES)/drop_strap.lef
	python3 tests/cases/views/slow_arc.py $(SHIFT_CASE_VIEW) $(VIEW_CASES)/slow_arc.lib
	$(call view_case,move_pin,pin seq_gate\[3\] at,--lef $(VIEW_CASES)/move_pin.lef)
	$(call view_case,drop_strap,VDD strap x = 471 to 475 um is routed but not in the abstract,--lef $(VIEW_CASES)/drop_strap.lef)
	$(call view_case,fast_as_slow,slow_1p08V_125C input setup,--lef $< \
		--liberty slow_1p08V_125C=$(HANDOFF)/xcor_slice/xcor_slice_fast_1p32V_m40C.lib $(VIEW_CASE_TIMING))
	$(call view_case,slow_arc,shift slow_1p08V_125C clock to output. late: scan_out\[1\],--lef $< \
		--liberty shift/slow_1p08V_125C=$(VIEW_CASES)/slow_arc.lib $(VIEW_CASE_TIMING))
	@echo "handoff-cases: an output buffer moved 300 um from its pin must fail"
	DB_FILE=$(call level_results,xcor_slice)/6_final.odb MOVED_DB_FILE=$(VIEW_CASES)/moved_output.odb \
		$(LAYOUT_TOOL) -exit tests/cases/views/move_output_buffer.tcl > $(VIEW_CASES)/move_output_buffer.log 2>&1
	@! $(MAKE) --no-print-directory output-drive-case 2>/dev/null || (echo "handoff-cases: the moved buffer passed"; exit 1)
	@grep -q 'rd_data.9.: sg13g2_buf_[0-9]* [^ ]* stands' $(VIEW_CASES)/moved_output.log \
		|| (echo "handoff-cases: the moved buffer failed for another reason"; exit 1)
	@grep -h 'FAIL' $(VIEW_CASES)/moved_output.log | head -2
	@echo "handoff-cases: a plain file without the pulse-sync multicycle path must fail"
	python3 tests/cases/views/drop_exception.py $(HANDOFF)/xcor_top/xcor_top_func.sdc $(VIEW_CASES)/xcor_top_func.sdc
	@mkdir -p $(VIEW_CASES)/constraints
	$(call constraint_slacks,xcor_top,func,constraints/xcor_top.sdc,$(VIEW_CASES)/constraints/source.txt,$(LAYOUT_TOOL) -threads $(THREADS),func)
	$(call constraint_slacks,xcor_top,func,$(VIEW_CASES)/xcor_top_func.sdc,$(VIEW_CASES)/constraints/plain.txt,$(LAYOUT_TOOL) -threads $(THREADS),)
	@test ! -e $(VIEW_CASES)/constraints/failed || (echo "handoff-cases: the damaged constraints could not be timed"; exit 1)
	@! python3 flow/compare_constraints.py "xcor_top func" $(VIEW_CASES)/constraints/source.txt $(VIEW_CASES)/constraints/plain.txt \
		> $(VIEW_CASES)/constraints/compare.log || (echo "handoff-cases: the dropped exception passed"; exit 1)
	@grep -q 'input smp_sync setup differs' $(VIEW_CASES)/constraints/compare.log \
		|| (echo "handoff-cases: the dropped exception failed for another reason"; exit 1)
	@grep -h 'FAIL' $(VIEW_CASES)/constraints/compare.log | head -3
	@echo "handoff-cases: PASSED"

output-drive-case:
	$(call output_drive,xcor_slice,$(VIEW_CASES)/moved_output.odb,$(VIEW_CASES)/moved_output.rpt)

# Abstracts against an earlier release's hand-off
# OLD_HANDOFF names the earlier release's hand-off folder, written by make handoff at its own commit. Each
# abstract must have the planned outline, which follows the slice's row count, and keep every pin's name,
# edge, order and size, its place along the north and south edges, and its distance from the edge. West
# and east pins keep their order along the shorter edges. The pin order tables are held to the same.
PLANNED_SLICE_ROWS := $(shell awk '$$1 == "SLICE_ROWS" {print $$3}' flow/xcor_slice/config.mk)
PLANNED_SLICE_HEIGHT := $(shell echo "($(PLANNED_SLICE_ROWS) + 2) * 3.78" | bc)
PLANNED_OUTLINE_xcor_slice = 960 $(PLANNED_SLICE_HEIGHT)
PLANNED_OUTLINE_xcor_top = 4400 $(shell echo "$(PLANNED_SLICE_HEIGHT) + 200" | bc)

.PHONY: abstract-compare abstract-compare-case

abstract-compare: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).lef $(HANDOFF)/$(level)/$(level).pins)
	@test -n "$(OLD_HANDOFF)" || (echo "abstract-compare: set OLD_HANDOFF to the earlier release's hand-off folder"; exit 1)
	@status=0; for level in $(HANDOFF_LEVELS); do \
		outline="$(PLANNED_OUTLINE_xcor_slice)"; [ $$level = xcor_top ] && outline="$(PLANNED_OUTLINE_xcor_top)"; \
		python3 flow/compare_abstracts.py $(OLD_HANDOFF)/$$level/$$level.lef $(HANDOFF)/$$level/$$level.lef \
			--old-pins $(OLD_HANDOFF)/$$level/$$level.pins --new-pins $(HANDOFF)/$$level/$$level.pins \
			--outline $$outline || status=1; \
	done; exit $$status

# Show the comparison failing on a pin moved by 2 um along the north edge
abstract-compare-case: $(HANDOFF)/xcor_slice/xcor_slice.lef
	@mkdir -p $(VIEW_CASES)
	python3 tests/cases/views/move_pin.py $< $(VIEW_CASES)/moved_for_compare.lef
	@if python3 flow/compare_abstracts.py $< $(VIEW_CASES)/moved_for_compare.lef \
		--outline $(PLANNED_OUTLINE_xcor_slice); then \
		echo "abstract-compare-case: the moved pin passed"; exit 1; \
	else \
		echo "abstract-compare-case: the moved pin fails the comparison, as it must"; \
	fi

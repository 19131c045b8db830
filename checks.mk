# Project checks on the placed slice

.PHONY: equiv-slice check-floorplan-slice check-cases

SLICE_LIBS_SLOW = $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)

# Equivalence of the placed netlist with the RTL
$(SLICE)/place.v: $(SLICE)/place.def
	DB_FILE=$(SLICE_RESULTS)/3_place.odb NETLIST_FILE=$@ $(LAYOUT_TOOL) -exit flow/write_netlist.tcl > $(SLICE)/place_netlist.log 2>&1

equiv-slice: $(SLICE)/place.v
	$(EQUIV_SCRIPT) xcor_slice $(SLICE)/equiv $< "$(SLICE_RTL)" "$(SLICE_LIBS_SLOW)"

# Floorplan targets of the placed slice
# The placed slice reads 48.8% with the reset tree and 20 spare groups (slice-route-15), about three
# points below the routed 51.6%, which make utilization-slice holds to 52%. The range catches a wrong
# outline early.
SLICE_UTIL_RANGE ?= 48.3 49.3

check-floorplan-slice: $(SLICE)/place.def
	LEF_FILES="$(SLICE_LEFS)" DEF_FILE=$< LEVEL=xcor_slice CONFIG_MK=$(SLICE_FLOW)/config.mk \
		UTIL_RANGE="$(SLICE_UTIL_RANGE)" openroad -exit flow/check_floorplan.tcl

# Own checks against damaged inputs
check-cases: $(SLICE)/place.def $(SLICE)/place.v
	tests/floorplan_cases.sh xcor_slice $(SLICE)/place.def $(SLICE_FLOW)/config.mk "$(SLICE_LEFS)"
	@mkdir -p build/cases
	python3 tests/cases/equiv/and_to_or.py $(SLICE)/place.v build/cases/and_to_or.v
	@if $(EQUIV_SCRIPT) xcor_slice build/cases/equiv $(PROJECT_ROOT)/build/cases/and_to_or.v "$(SLICE_RTL)" "$(SLICE_LIBS_SLOW)"; then \
		echo "check-cases: the damaged netlist passed the equivalence check"; exit 1; \
	else \
		echo "check-cases: the damaged netlist fails the equivalence check, as it must"; \
	fi

# Four-state simulation: no control output unknown after reset
.PHONY: four-state

four-state:
	$(FOUR_STATE_SCRIPT) build/four_state "$(TOP_RTL)"

# Four-state check on a design with an unreset control flop
.PHONY: four-state-case

four-state-case:
	@rm -rf build/cases/four_state && mkdir -p build/cases/four_state
	cp -r rtl build/cases/four_state/
	cd build/cases/four_state && patch -p1 -s < $(PROJECT_ROOT)/tests/cases/four_state/frame_phase_unreset.patch
	@if $(FOUR_STATE_SCRIPT) build/cases/four_state/run "$(addprefix build/cases/four_state/,$(TOP_RTL))" > build/cases/four_state/run.log 2>&1; then \
		echo "four-state-case: the unreset flop passed"; exit 1; \
	else \
		grep "four_state: 0 passed" build/cases/four_state/run.log; \
		echo "four-state-case: the unreset flop fails the check, as it must"; \
	fi

# Layout pictures for the documents
# Generated from the final DEFs by flow/picture.tcl; the committed copies in doc/img come from here.
.PHONY: pictures

pictures: doc/img/xcor_slice.png doc/img/xcor_top.png

doc/img/xcor_slice.png: $(SLICE)/final.def flow/picture.tcl
	LEF_FILES="$(SLICE_LEFS)" DEF_FILE=$< IMAGE_FILE=$@ RESOLUTION=3.2 QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/picture.tcl > build/picture_slice.log 2>&1

doc/img/xcor_top.png: $(TOP)/final.def flow/picture.tcl
	LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SLICE)/views/xcor_slice.lef" DEF_FILE=$< IMAGE_FILE=$@ RESOLUTION=8 \
		QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > build/picture_top.log 2>&1

# Feed points of the top's IR-drop check
# The top's sign-off feeds each supply where the chip's TopMetal2 straps (width, pitch, VDD and VSS
# centres above the south edge, in um) cross the block's TopMetal1 straps. The committed table must be
# the one that the routed top gives.
FEED_GRID = 10 210 30 70

.PHONY: feed-points feed-points-case

feed-points: $(TOP)/final.def
	python3 flow/feed_points.py $< $(TOP)/feeds.toml $(FEED_GRID)
	@diff -q signoff/xcor_top.feeds.toml $(TOP)/feeds.toml > /dev/null \
		|| (echo "feed-points: signoff/xcor_top.feeds.toml is not the routed top's; copy $(TOP)/feeds.toml there"; exit 1)
	@echo "feed-points: PASSED"

# A top whose ground has no TopMetal1 straps must fail
feed-points-case:
	@mkdir -p build/cases/feeds
	@if python3 flow/feed_points.py tests/cases/feeds/no_ground.def build/cases/feeds/feeds.toml $(FEED_GRID); then \
		echo "feed-points-case: a ground without straps passed"; exit 1; \
	else \
		echo "feed-points-case: a ground without straps fails, as it must"; \
	fi

# Congestion map of the slice's global route
# Usage per gcell from the router's guides against the tracks left by the layer adjustments, drawn and
# summed for the bands, the east column and the macro column.
.PHONY: congestion-slice

congestion-slice: $(SLICE)/grt.def
	python3 flow/congestion_map.py $< $(SLICE_RESULTS)/route.guide $(SLICE)/congestion.png

# Reset trees after each stage
# Every reset pin must be reached through the tree's own buffers at a fanout of eight or less, at one
# depth, with the tree's nets kept from repair, after every stage that repairs timing.
.PHONY: reset-tree-slice reset-tree-top

RESET_TREE_STAGES = 3_place 4_cts 5_1_grt 6_final

# $(1) level, $(2) results folder, $(3) report folder
define reset_tree_check
	@status=0; for stage in $(RESET_TREE_STAGES); do \
		test -f $(2)/$$stage.odb || { echo "$(1): no $$stage.odb"; status=1; continue; }; \
		echo "$(1): $$stage"; \
		DB_FILE=$(2)/$$stage.odb $(LAYOUT_TOOL) -exit flow/check_reset_tree.tcl > $(3)/reset_tree_$$stage.log 2>&1 \
			|| status=1; \
		grep -E '^reset_tree: (total|PASSED|.*FAILED)' $(3)/reset_tree_$$stage.log || { tail -3 $(3)/reset_tree_$$stage.log; status=1; }; \
	done; exit $$status
endef

reset-tree-slice: $(SLICE)/final.def
	$(call reset_tree_check,reset-tree-slice,$(SLICE_RESULTS),$(SLICE))

reset-tree-top: $(TOP)/final.def
	$(call reset_tree_check,reset-tree-top,$(TOP_RESULTS),$(TOP))

# Spare groups of the routed blocks
# Every group must be whole, unresized, tied and placed as the spare step left it. The tables in doc/ that
# the integration notes include must be the routed blocks' own.
.PHONY: spares spares-case

SLICE_SPARE_GROUPS = $(shell awk '$$1 == "export" && $$2 == "SPARE_GROUPS" {print $$4}' $(SLICE_FLOW)/config.mk)
TOP_SPARE_GROUPS = $(shell awk '$$1 == "export" && $$2 == "SPARE_GROUPS" {print $$4}' flow/xcor_top/config.mk)

# $(1) level, $(2) database, $(3) groups, $(4) table
define spare_table
	DB_FILE=$(2) LEVEL=$(1) SPARE_GROUPS=$(3) TABLE_FILE=$(4) $(LAYOUT_TOOL) -exit flow/spare_table.tcl \
		> $(4:.inc=.log) 2>&1 || (grep spare_table $(4:.inc=.log); exit 1)
	@grep spare_table $(4:.inc=.log)
	@diff -q doc/spares_$(1).inc $(4) > /dev/null \
		|| (echo "spares: doc/spares_$(1).inc is not the routed block's; copy $(4) there"; exit 1)
endef

spares: $(SLICE)/final.def $(TOP)/final.def
	$(call spare_table,xcor_slice,$(SLICE_RESULTS)/6_final.odb,$(SLICE_SPARE_GROUPS),$(SLICE)/spares.inc)
	$(call spare_table,xcor_top,$(TOP_RESULTS)/6_final.odb,$(TOP_SPARE_GROUPS),$(TOP)/spares.inc)
	@echo "spares: PASSED"

# A resized and a missing spare on the placed slice must fail
spares-case: $(SLICE)/place.def
	@mkdir -p build/cases/spares
	@if DB_FILE=$(SLICE_RESULTS)/3_place.odb LEVEL=xcor_slice SPARE_GROUPS=$(SLICE_SPARE_GROUPS) \
		TABLE_FILE=build/cases/spares/table.inc MUTATION=tests/cases/spares/resized.tcl \
		$(LAYOUT_TOOL) -exit flow/spare_table.tcl > build/cases/spares/run.log 2>&1; then \
		echo "spares-case: the damaged groups passed"; exit 1; \
	elif grep "FAIL group 03 holds" build/cases/spares/run.log; then \
		echo "spares-case: the damaged groups fail the check, as they must"; \
	else \
		tail -5 build/cases/spares/run.log; echo "spares-case: failed, but not on group 03"; exit 1; \
	fi

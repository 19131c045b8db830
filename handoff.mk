# Hand-off views of both levels

.PHONY: handoff

HANDOFF = build/handoff
HANDOFF_LEVELS = xcor_slice xcor_top
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

level_results = $(PROJECT_ROOT)/build/$(1)/orfs/results/ihp-sg13g2/$(1)/base
corner_key = $(firstword $(subst _, ,$(1)))
level_files = $(foreach suffix,.gds .lef .v .sdc .pins $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef),$(HANDOFF)/$(1)/$(1)$(suffix))

# Write one corner's Liberty, and with the slow corner the abstract
# $(1) level, $(2) corner, $(3) Liberty of the blocks and memories inside the level
define write_views
	@echo "handoff: $(1) $(2) timing view"
	LEVEL=$(1) VIEW_CORNER=$(2) DB_FILE=$(call level_results,$(1))/6_final.odb \
		SPEF_FILE=build/$(1)/spef/$(call corner_key,$(2)).spef VIEWS_DIR=$(HANDOFF)/$(1) \
		SDC_FILE=constraints/$(1).sdc SDC_FOR_VIEWS=1 LIB_FILES="$(TIMING_LIB_$(call corner_key,$(2))) $(3)" \
		LEF_FILE=$(if $(filter slow,$(call corner_key,$(2))),$(HANDOFF)/$(1)/$(1).lef) \
		$(LAYOUT_TOOL) -threads $(THREADS) -exit flow/block_views.tcl > $(HANDOFF)/$(1)/$(2).log 2>&1 \
		|| (tail -20 $(HANDOFF)/$(1)/$(2).log; exit 1)
endef

# Slice views
$(HANDOFF)/xcor_slice/xcor_slice_%.lib: $(SLICE)/final.def $(SLICE)/spef/slow.spef constraints/xcor_slice.sdc \
		flow/block_views.tcl
	@mkdir -p $(@D)
	$(call write_views,xcor_slice,$*,$(SRAM_LIB_$(call corner_key,$*)))

# Top views, timed through the slices' views of the same corner
$(HANDOFF)/xcor_top/xcor_top_%.lib: $(TOP)/final.def $(TOP)/spef/slow.spef $(HANDOFF)/xcor_slice/xcor_slice_%.lib \
		constraints/xcor_top.sdc flow/block_views.tcl
	@mkdir -p $(@D)
	$(call write_views,xcor_top,$*,$(HANDOFF)/xcor_slice/xcor_slice_$*.lib)

# Abstract, written in the slow corner's session
$(HANDOFF)/%.lef: $(HANDOFF)/%_slow_1p08V_125C.lib ;

# Copies of the final results, and the pin order from the final DEF
define level_rules
$(HANDOFF)/$(1)/$(1).gds: build/$(1)/final.def
	@mkdir -p $$(@D)
	cp build/$(1)/final.gds $$@

$(HANDOFF)/$(1)/$(1).v: build/$(1)/final.def
	@mkdir -p $$(@D)
	cp $(call level_results,$(1))/6_final.v $$@

$(HANDOFF)/$(1)/$(1)_%.spef: build/$(1)/spef/slow.spef
	@mkdir -p $$(@D)
	cp build/$(1)/spef/$$(call corner_key,$$*).spef $$@

$(HANDOFF)/$(1)/$(1).sdc: constraints/$(1).sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).pins: build/$(1)/final.def flow/pin_order.py
	@mkdir -p $$(@D)
	python3 flow/pin_order.py $(1) $$< $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call level_rules,$(level))))

handoff: $(foreach level,$(HANDOFF_LEVELS),$(call level_files,$(level)))
	@echo "handoff: views of $(HANDOFF_LEVELS) in $(HANDOFF)"

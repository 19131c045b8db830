# Tool commands and settings

# Place and route
export OPENROAD_EXE = /usr/local/bin/laypnr
LAYOUT_TOOL = $(OPENROAD_EXE)

# Synthesis
SYNTHESIS_TOOL = /usr/local/bin/gatesyn
SYNTHESIS_SCRIPT = $(PROJECT_ROOT)/tools/synth.tcl

# Run synthesis
# $(1) top module, $(2) RTL files, $(3) Liberty, $(4) LEF, $(5) constraints, $(6) output folder,
# $(7) modules kept as black boxes
define synthesize
	SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_LIBS='$(3)' SYNTH_LEFS='$(4)' SYNTH_SDC='$(5)' \
	SYNTH_OUT='$(6)' SYNTH_BLACKBOXES='$(7)' SYNTH_THREADS=$(THREADS) \
	$(SYNTHESIS_TOOL) $(SYNTHESIS_SCRIPT) > $(6)/synth.log 2>&1 || (tail -30 $(6)/synth.log; exit 1)
	@grep -E '^(Note: \[FLOW-040\]|cells |registers |area |worst slack|total negative)' $(6)/synth.log
endef

# Equivalence of a layout netlist with the RTL
EQUIV_SCRIPT = $(PROJECT_ROOT)/tools/equiv.sh

# Four-state simulation after reset
FOUR_STATE_SCRIPT = $(PROJECT_ROOT)/tools/four_state.sh

# Testbench with assertions on
ASSERTIONS_SCRIPT = $(PROJECT_ROOT)/tools/assertions.sh

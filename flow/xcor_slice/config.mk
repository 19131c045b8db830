# Correlator slice layout settings

# Design
export DESIGN_NAME = xcor_slice
export DESIGN_NICKNAME = xcor_slice
export PLATFORM = ihp-sg13g2
export FLOW_VARIANT = base

SLICE_FLOW = $(PROJECT_ROOT)/flow/xcor_slice
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_1024x32_c2_bm_bist

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/xcor_slice/synth/xcor_slice.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/xcor_slice.sdc
export SLICE_SDC = $(SDC_FILE)

# Memories
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds

# Corners
export CORNERS = slow fast

# Floorplan
# 960 um wide, so that the slice and one 40 um channel span ten 100 um strap pitches of the top.
# 530 rows of 3.78 um, with one row and ten sites kept free along the edges for the pins.
export DIE_AREA = 0 0 960 2003.4
export CORE_AREA = 4.8 3.78 955.2 1999.62
export MAKE_TRACKS = $(SLICE_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(SLICE_FLOW)/route_layers.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/floorplan.tcl
export TAPCELL_TCL = $(SLICE_FLOW)/rows.tcl
export MACRO_PLACE_HALO = 10 10
export MACRO_ROWS_HALO_X = 10
export MACRO_ROWS_HALO_Y = 10
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Pins
export PRE_IO_PLACEMENT_TCL = $(SLICE_FLOW)/pins.tcl
export IO_PLACER_V = Metal2
export IO_PLACER_H = Metal3

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Repair
# Hold into the memories needs a margin of 0.1 ns.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100

# Clock tree
# The tree is built with the sign-off's port budgets in view, so timing repair follows the constraints
# sourced again after the tree is built.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW)/post_cts.tcl
export CTS_CLUSTER_SIZE = 8

# Reports
export SKIP_REPORT_METRICS = 1

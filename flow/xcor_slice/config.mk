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
# SLICE_ROWS rows of 3.78 um, with one row and ten sites kept free along the edges for the pins, so the
# outline is SLICE_ROWS + 2 rows high. Releases 1.0 to 1.2 had 527 rows (960 x 1,999.62 um), chosen at RTL
# freeze for 52.3% utilization; release 1.1's clock gates then took that to 45.7%. The derivative outline
# has the row count whose routed standard cells come nearest 52% of the core less the memories, and which
# meets timing (doc/plan.rst, Derivative outline).
SLICE_ROWS = 499
SLICE_ROW_HEIGHT = 3.78
SLICE_HEIGHT := $(shell echo "($(SLICE_ROWS) + 2) * $(SLICE_ROW_HEIGHT)" | bc)
export DIE_AREA = 0 0 960 $(SLICE_HEIGHT)
export CORE_AREA = 4.8 $(SLICE_ROW_HEIGHT) 955.2 $(shell echo "($(SLICE_ROWS) + 1) * $(SLICE_ROW_HEIGHT)" | bc)
export MAKE_TRACKS = $(SLICE_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(SLICE_FLOW)/route_layers.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/floorplan.tcl
export TAPCELL_TCL = $(SLICE_FLOW)/rows.tcl
export MACRO_PLACE_HALO = 10 10
export MACRO_ROWS_HALO_X = 10
export MACRO_ROWS_HALO_Y = 10
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SLICE_FLOW)/check_supplies.tcl

# Scan
# Flops become mux-D scan flops before the grid is built, and the chains are stitched by location once
# a first global placement has given every flop a place.
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/scan_insert.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW)/scan_stitch.tcl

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
# Each output is driven from a buffer beside its pin, ahead of the repair that follows placement
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/global_place.tcl
# Spare groups for metal-only ECOs, spread over the bands and the east column after global placement
export SPARE_GROUPS = 20
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW)/check_placed.tcl

# Repair
# Hold into the memories needs a margin of 0.1 ns. Repair reads the lag multiplier paths about 0.15 ns
# better than extraction after routing does, so it aims 0.2 ns past zero for setup.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.2
export TNS_END_PERCENT = 100

# Clock tree
# The tree is built with the sign-off's port budgets in view, so timing repair follows the constraints
# sourced again after the tree is built.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW)/post_cts.tcl
# The tree builder trades skew for slack unless it is bounded, and the limit of 0.7 ns between clk_core
# and clk_acc leaves room for routing only with a tighter bound here.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.45

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/reroute.tcl

# Plain fill only, because the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Reports
export SKIP_REPORT_METRICS = 1

# Beamformer and correlator top layout settings

# Design
export DESIGN_NAME = xcor_top
export DESIGN_NICKNAME = xcor_top
export PLATFORM = ihp-sg13g2
export FLOW_VARIANT = base

TOP_FLOW = $(PROJECT_ROOT)/flow/xcor_top
SLICE_VIEWS = $(PROJECT_ROOT)/build/xcor_slice/views

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/xcor_top/synth/xcor_top.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/xcor_top.sdc

# Slice views
# The memories sit inside the slices, so the top reads only the slice's abstract and timing views.
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/xcor_slice.lef
export ADDITIONAL_SLOW_LIBS = $(SLICE_VIEWS)/xcor_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(SLICE_VIEWS)/xcor_slice_fast.lib
export ADDITIONAL_TYP_LIBS = $(SLICE_VIEWS)/xcor_slice_typ.lib

# Corners
export CORNERS = slow fast

# Synthesis buffers
# Take out the synthesized buffers before placement. Synthesis built its trees without a layout, and
# timing repair grew the reset tree from them into chains of dozens of buffers.
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The outline follows the slice's: a west region, four slices with channels of at most 40 um, an east
# region, and a routing strip north and south of the row. floorplan.tcl places the slices from the same
# widths, so the outline and the placement agree.
export TOP_WEST_WIDTH = 320
export TOP_EAST_WIDTH = 120
export TOP_CHANNEL_WIDTH = 40
export TOP_STRIP_HEIGHT = 100
SLICE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(SLICE_VIEWS)/xcor_slice.lef 2>/dev/null)
SLICE_WIDTH = $(word 1,$(SLICE_SIZE))
SLICE_HEIGHT = $(word 2,$(SLICE_SIZE))
TOP_WIDTH := $(shell echo "$(TOP_WEST_WIDTH) + 4 * $(SLICE_WIDTH) + 3 * $(TOP_CHANNEL_WIDTH) + $(TOP_EAST_WIDTH)" | bc)
TOP_HEIGHT := $(shell echo "$(SLICE_HEIGHT) + 2 * $(TOP_STRIP_HEIGHT)" | bc)

# Keep one row and ten sites free along the edges for the pins
ROW_HEIGHT = 3.78
CORE_ROWS := $(shell echo "($(TOP_HEIGHT) - 2 * $(ROW_HEIGHT)) / $(ROW_HEIGHT)" | bc)
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = 4.8 $(ROW_HEIGHT) $(shell echo "$(TOP_WIDTH) - 4.8" | bc) \
	$(shell echo "$(ROW_HEIGHT) * ($(CORE_ROWS) + 1)" | bc)
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/xcor_slice/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/xcor_slice/route_layers.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/xcor_slice/rows.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/slice_straps.tcl

# Cut rows half a channel beside each slice, so that the channels stay plain
export MACRO_PLACE_HALO = 20 10
export MACRO_ROWS_HALO_X = 20
export MACRO_ROWS_HALO_Y = 10

# Scan
# Flops become mux-D scan flops before the grid is built, with the slice's own script, and the eight
# chains are stitched through the slices by location once a first global placement has placed every flop.
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/xcor_slice/scan_insert.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/place_skip_io.tcl

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Pins
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export IO_PLACER_V = Metal2
export IO_PLACER_H = Metal3

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
# After global placement the beam copies are put back beside the slices' pins, and each output is driven
# from a buffer beside its own pin
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl
# Spare groups for metal-only ECOs, spread over the west and east regions and the north strip's pockets
export SPARE_GROUPS = 40
# Later stages would push the output buffers away from the crowded pins by the register file
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/detail_place.tcl
export GPL_ROUTABILITY_DRIVEN = 1

# Repair
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100

# Clock tree
# The tree is balanced against the insertion delay that the slice's timing views give behind its clk_core
# pin, and bounded in skew, because the tree builder otherwise spends skew on slack and the limit of
# 0.7 ns between top and slice flops leaves room for routing only with a tighter bound here. Timing repair
# follows the constraints sourced again after the tree is built. The tree takes no cell below buf_4,
# because three buf_1 stages on one clk_smp branch made slews of 0.49 ns and 0.4 ns a stage. With the
# register groups' clock gates, a bound of 0.35 ns left the gated branches 0.3 ns early and clk_core's skew
# across the hierarchy at 0.77 ns, and 0.2 ns brings it to 0.50 ns. The builder makes only the local trees
# below the trunk's taps, and with buf_16 allowed it put 500 of them there, which doubled the clock power.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.2 -buf_list {sg13g2_buf_4 sg13g2_buf_8}
# A trunk from the root reaches each region, each slice pin and the north strip through taps that are
# balanced after the tree, and the tree builder makes only the local trees below the taps and the gates.
export PRE_CTS_TCL = $(TOP_FLOW)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export TOP_SDC = $(SDC_FILE)

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/reroute.tcl
# The last slack, slew and capacitance misses are repaired on the routed wires before fill
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/post_route.tcl

# Plain fill only, because the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Merge the routed slice into the GDS
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/xcor_slice/final.gds

# Reports
export SKIP_REPORT_METRICS = 1

# aff_top on asap7
export DESIGN_NAME = aff_top
export DESIGN_NICKNAME = aff_top
export PLATFORM = asap7

AFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
AFF_SCRIPTS = $(AFF_ROOT)/flow/scripts

# Sources and constraints
# The quadrant's RTL is not read. aff_quad is the cell of its Liberty view, a black box,
# so the top is built against the view that times it and its netlist carries no parameters.
export VERILOG_FILES = $(sort $(wildcard $(AFF_ROOT)/rtl/common/*.sv $(AFF_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(AFF_ROOT)/constraints/aff_top.func.sdc
export AFF_FLOW = 1

# Quadrant views (top.mk passes the current ones) and memories
QUAD_LEF ?= $(AFF_ROOT)/build/aff_top/quad_views/aff_quad.lef
QUAD_LIB_SLOW ?= $(AFF_ROOT)/build/aff_top/quad_views/aff_quad_slow.lib
QUAD_LIB_FAST ?= $(AFF_ROOT)/build/aff_top/quad_views/aff_quad_fast.lib
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(QUAD_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(QUAD_LIB_SLOW)

# Corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(QUAD_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(QUAD_LIB_FAST)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =

# Floorplan
# top_outline.tcl derives the die from the quadrant outline and these targets.
export TOP_ASPECT = 1.6
export TOP_STRIP = 8.0
export TOP_CHANNEL = 12.0
export TOP_WEST_MIN = 66.0
export PRE_FLOORPLAN_TCL = $(AFF_SCRIPTS)/top_outline.tcl
export MACRO_PLACEMENT_TCL = $(AFF_SCRIPTS)/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(AFF_SCRIPTS)/top_pins.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(AFF_SCRIPTS)/top_pdn.tcl
export MAX_ROUTING_LAYER = M7

# Every flop becomes a scan flop before the grid is built
export POST_FLOORPLAN_TCL = $(AFF_SCRIPTS)/top_scan_swap.tcl

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(AFF_SCRIPTS)/top_keepouts.tcl
export POST_GLOBAL_PLACE_TCL = $(AFF_SCRIPTS)/top_post_global_place.tcl
export PRE_RESIZE_TCL = $(AFF_SCRIPTS)/top_repair.tcl
export POST_DETAIL_PLACE_TCL = $(AFF_SCRIPTS)/supply_connect.tcl
export PLACE_DENSITY = 0.55

# Clock tree
# The flow's own repair after the tree is skipped. top_cts_post.tcl builds the quadrant
# trunk, balances the trees, reads the constraints again and then repairs.
export PRE_CTS_TCL = $(AFF_SCRIPTS)/top_cts_pre.tcl
export POST_CTS_TCL = $(AFF_SCRIPTS)/top_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FUNC_SDC = $(AFF_ROOT)/constraints/aff_top.func.sdc
export TOP_QUAD_LIB_SLOW = $(QUAD_LIB_SLOW)
export TOP_QUAD_LIB_FAST = $(QUAD_LIB_FAST)
export HOLD_SLACK_MARGIN = 10

# Routing and finish
# The repair after global routing buffers the long M7 nets over the east quadrants, and
# the incremental route then finds no M7 track for them (GRT-0232). Repair stops after
# the tree, where the first global route had no overflow.
export SKIP_INCREMENTAL_REPAIR = 1
# After global routing, the nets that cross a quadrant row get guides on M7 over the
# quadrant (top_crossing_guides.tcl), since the router's layer assignment keeps them on
# M3 and M5 and its overflow iterations then take them round the quadrants.
export POST_GLOBAL_ROUTE_TCL = $(AFF_SCRIPTS)/top_crossing_guides.tcl
QUAD_GDS ?= $(AFF_ROOT)/build/aff_quad/results/asap7/aff_quad/eco/6_final.gds
export ADDITIONAL_GDS = $(QUAD_GDS)
export POST_FINAL_REPORT_TCL = $(AFF_SCRIPTS)/top_final_report.tcl

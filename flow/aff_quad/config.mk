# aff_quad on asap7
export DESIGN_NAME = aff_quad
export DESIGN_NICKNAME = aff_quad
export PLATFORM = asap7

AFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
AFF_SCRIPTS = $(AFF_ROOT)/flow/scripts

# Sources and constraints
export VERILOG_FILES = $(sort $(wildcard $(AFF_ROOT)/rtl/common/*.sv $(AFF_ROOT)/rtl/quad/*.sv))
export SDC_FILE = $(AFF_ROOT)/constraints/aff_quad.func.sdc

# The flow reads the functional SDC with scan_en and scan_mode left free, so that
# placement and repair see the shift paths as well.
export AFF_FLOW = 1

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =

# Floorplan
export DIE_AREA = 0 0 215.73 143.64
export CORE_AREA = 1.08 1.08 214.65 142.56
export MACRO_PLACEMENT_TCL = $(AFF_SCRIPTS)/quad_macros.tcl
export POST_MACRO_PLACE_TCL = $(AFF_SCRIPTS)/quad_keepouts.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(AFF_SCRIPTS)/quad_pdn.tcl
export POST_FLOORPLAN_TCL = $(AFF_SCRIPTS)/scan_swap.tcl
export MAX_ROUTING_LAYER = M6

# Placement
export PRE_IO_PLACEMENT_TCL = $(AFF_SCRIPTS)/quad_pins.tcl
export POST_GLOBAL_PLACE_TCL = $(AFF_SCRIPTS)/quad_post_global_place.tcl
export POST_RESIZE_TCL = $(AFF_SCRIPTS)/quad_repair_timing.tcl
export POST_DETAIL_PLACE_TCL = $(AFF_SCRIPTS)/supply_connect.tcl
export PLACE_DENSITY = 0.55

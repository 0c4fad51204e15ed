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
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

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

# Clock tree
# Built without its own repair. The post-CTS hook balances the gated branches,
# taps the banks' clock pins, reads the constraints again and repairs.
export PRE_CTS_TCL = $(AFF_SCRIPTS)/quad_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(AFF_SCRIPTS)/quad_post_cts.tcl
export QUAD_FLOW_SDC = $(AFF_ROOT)/constraints/aff_quad.func.sdc

# Hold repair after the tree and at global route, in ps. Hold read flat across
# the hierarchy comes out a few ps worse than in the block alone.
export HOLD_SLACK_MARGIN = 8

# Routing
# After the first detailed route, 28 data pins in the bank slices stood up to 24
# ps over the 320 ps slew limit at the slow corner, and one gate enable missed
# setup by 0.6 ps. Repair at global route therefore keeps 15% of slew and 10 ps
# of setup in hand (percent, ps). Placement repair is left without margins.
export PRE_GLOBAL_ROUTE_TCL = $(AFF_SCRIPTS)/quad_route.tcl
export QUAD_GRT_SLEW_MARGIN = 15
export QUAD_GRT_SETUP_MARGIN = 10

# Antenna repair stays on, though the kit's LEF has no antenna rules, so it
# finds nothing. The final report reads the SPEF again for each corner.
export POST_FINAL_REPORT_TCL = $(AFF_SCRIPTS)/quad_route_final.tcl

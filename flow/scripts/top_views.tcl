# Hand-off views of the routed top for one corner (TOP_VIEW_CORNER)

# As for the quadrant, each corner's Liberty is written in a session of its own, with
# that corner's quadrant view and the SRAMs' typical-only views as the macros.
set view_corner $::env(TOP_VIEW_CORNER)
set views $::env(TOP_VIEWS)
set kit_libs [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $view_corner]
set ::env(CORNERS) $view_corner
set ::env([string toupper $view_corner]_LIB_FILES) \
  [concat $::env($kit_libs) [string map [list CORNER $view_corner] $::env(VIEW_MACRO_LIBS)]]

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The view's SDC has no set_driving_cell, for the same reason as the quadrant's.
read_sdc $::env(TOP_VIEW_SDC)
read_spef $views/aff_top_$view_corner.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name aff_top_$view_corner -cell_name aff_top $views/aff_top_$view_corner.lib
source [file join [file dirname [info script]] view_arcs.tcl]
view_early_arcs $views/aff_top_$view_corner.lib $::env(TOP_VIEW_SDC)

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/aff_top.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/aff_top.v
}

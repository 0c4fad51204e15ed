# Hand-off views of the routed quadrant for one corner (QUAD_VIEW_CORNER)

# Each corner's Liberty is written in a session of its own. With several corners
# loaded, write_timing_model gives every view the slow clock to output, which
# hides hold at the top.
set view_corner $::env(QUAD_VIEW_CORNER)
set views $::env(QUAD_VIEWS)
set ::env(CORNERS) $view_corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The view's SDC has no set_driving_cell, because write_timing_model would count
# the clock port's driver into every arc.
read_sdc $::env(QUAD_VIEW_SDC)
read_spef $views/aff_quad_$view_corner.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name aff_quad_$view_corner -cell_name aff_quad $views/aff_quad_$view_corner.lib

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/aff_quad.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/aff_quad.v
}

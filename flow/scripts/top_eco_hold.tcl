# Hold round on the routed top, after the fix round, whose changed nets alone are routed again
#
# The fix round repairs hold before its route, on nets that it adds without wire. Where it
# splits a clock net, the new half has no extraction in that session and is timed on the
# wire-load estimate (EST-0027), and its routed wire can then take neighbours on a scan
# chain apart by several ps: after the fix round of run top_32_axi_port, spare_19_sdfhx1
# and spare_20_sdfhx1 lay on two halves of clkbuf_leaf_190_clk_regs, and sign-off read
# -6.8 ps of hold at FF into spare_20_sdfhx1/SI, which the fix round had repaired to
# +2.1 ps before its route. This round changes no clock net: it repairs hold alone, on the
# extraction of the routed database that it starts from (the fix round's or the last hold
# round's), and the router then routes the nets that it changed while every other wire
# stays.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
set scripts [file dirname [file normalize [info script]]]
source $scripts/eco_common.tcl

set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $::env(TOP_ECO_SRAM_LIBS) \
  $::env(TOP_ECO_QUAD_LIB_TYPICAL)]
set ::env(CORNERS) "slow fast typical"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_PREFIX)_$corner.spef
}
unset -nocomplain ::env(AFF_FLOW)
set ::clock_tree_built 1
source $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
set round $::env(TOP_ECO_HOLD_ROUND)
eco_report_stage "before hold round $round"

remove_fillers
set cells_before [eco_cell_places]
set nets_before [eco_net_signatures]
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_ROUND_MARGIN) -verbose
eco_report_stage "after hold round $round"

# New buffers out of the spares' reach move toward the nearest spare flop, as in the fix round
source $scripts/top_spare_reach.tcl
spare_reach_pull 20.0 19.5

set changed [eco_legalize $cells_before]
spare_reach_check 20.0
source $scripts/supply_connect.tcl
utl::info FLW 977 "hold round $round: $changed cells new, resized or moved"
set touched [eco_destroy_touched_wires $nets_before]
utl::info FLW 979 "hold round $round: $touched nets changed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_hold_${round}_congestion.rpt
source $scripts/top_crossing_guides.tcl
filler_placement $::env(FILL_CELLS)
write_db $::env(RESULTS_DIR)/5_eco_hold_${round}_grt.odb
set count [open $::env(RESULTS_DIR)/5_eco_hold_${round}_touched w]
puts $count $touched
close $count

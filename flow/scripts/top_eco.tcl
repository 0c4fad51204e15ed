# Timing ECO on the routed top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
set scripts [file dirname [file normalize [info script]]]
source $scripts/eco_common.tcl

# The typical corner is loaded as well, because sign-off judges clock slew there.
set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $::env(TOP_ECO_SRAM_LIBS) \
  $::env(TOP_ECO_QUAD_LIB_TYPICAL)]
set ::env(CORNERS) "slow fast typical"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set round $::env(ECO_ROUND)

# Parasitics and constraints, with the test inputs held low as sign-off times func.
# Each round repairs on the extraction that the timing session before it wrote.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
unset -nocomplain ::env(AFF_FLOW)
set ::clock_tree_built 1
source $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
eco_report_stage "before the ECO"

remove_fillers
set cells_before [eco_cell_places]
set nets_before [eco_net_signatures]

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Spare flop clocks: chains on any far spare clock pin that the tree hook left. The tree
# hook's chain buffers stand up to 60 um apart before legalization, so only pins more than
# 90 um from their driver count as far; at 60 um, 54 pins got 108 more buffers on the
# routed top of run top_17_routed.
# The clock steps run in the first round only, so that the last round leaves the tree
# as timed.
if {$round == 1} {
  source $scripts/top_spare_clocks.tcl
  chain_spare_clocks BUFx12f_ASAP7_75t_L 60.0 90.0
  source $scripts/top_clock_sinks.tcl
  repair_clock_sinks 50.0 20.0 BUFx12f_ASAP7_75t_L
}

# Clock balance on the routed top
# Balanced at the tree, the quadrants' flops came 45 to 64 ps after the top's registers in
# the flat timing of run top_18_make_signoff: the trunk's routed wires gave 18 to 38 ps of
# it. Delay buffers ahead of the register and axi_aclk roots take the gap back with the
# extracted wires, and the port budgets then follow the new mean.
proc port_root { port skip } {
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getInst] getName] ne $skip } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    utl::error FLW 958 "$port drives [llength $loads] tree roots besides $skip, not one"
  }
  return [lindex $loads 0]
}

source $scripts/top_clock_balance.tcl
set ::balance_update {}
report_clock_balance
if {$round == 1} {
  set register_delays 0
  set trunk_delays 0
  if { [uplevel #0 $::register_gap] > 0 } {
    set register_delays [delay_ahead_of [port_root clk clk_trunk_root] $::register_gap eco_]
  } else {
    set trunk_delays [delay_ahead_of [[$block findInst clk_trunk_root] findITerm A] $::trunk_gap eco_]
  }
  set axi_delays [delay_ahead_of [port_root axi_aclk ""] $::axi_gap eco_]
  report_clock_balance
  utl::info FLW 957 "delay buffers: $register_delays ahead of the register tree, $trunk_delays ahead of\
    the trunk, $axi_delays ahead of axi_aclk"
  source $::env(TOP_FUNC_SDC)
  set_propagated_clock [all_clocks]
}

# Data slew, setup, hold
# Repair works on the extracted parasitics, and nets that the edits change are
# timed without wire until routed. Repair aims below the limits by the margins.
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin 10 -verbose

# Long routed data nets that repair_design cannot see (EST-0027), as in the quadrant's
# ECO: the scan enable kept 18 pins at up to 395 ps in run top_21_make_signoff.
eco_data_slew_buffers $::env(TOP_ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -skip_buffering -max_passes 20 -verbose
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -verbose
eco_report_stage "after repair"

# Legalization and global routing
set changed [eco_legalize $cells_before]
source $scripts/supply_connect.tcl
utl::info FLW 951 "$changed cells new, resized or moved"

set touched [eco_destroy_touched_wires $nets_before]
utl::info FLW 952 "$touched nets changed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_${round}_congestion.rpt
# The incremental route gives the nets it touched the global router's own guides, which
# take crossing nets round the quadrants: the crossing guides are written again.
source $scripts/top_crossing_guides.tcl
write_db $::env(RESULTS_DIR)/5_eco_${round}_grt.odb
set count [open $::env(RESULTS_DIR)/5_eco_${round}_touched w]
puts $count $touched
close $count

# The written SDC leaves the test inputs free, as the flow's own stages do, with their
# ten-cycle setup. Without the test paths, the final report of the ECO variant timed
# scan_en into the spare flops in one cycle (-638.5 ps, run top_18_make_signoff).
set ::env(AFF_FLOW) 1
unset_case_analysis [get_ports {scan_en scan_mode}]
source $::env(TOP_FUNC_SDC)
source $scripts/top_test_paths.tcl
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_eco_${round}.sdc

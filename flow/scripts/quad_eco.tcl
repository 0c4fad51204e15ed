# Timing ECO on the routed quadrant

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
set scripts [file dirname [file normalize [info script]]]
source $scripts/eco_common.tcl

# The typical corner is loaded as well, because sign-off judges clock slew there.
set ::env(CORNERS) "slow fast typical"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(QUAD_ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set round $::env(ECO_ROUND)

# Parasitics and constraints
# Each round repairs on the extraction that the timing session before it wrote
# of the routed database that the round starts from. The functional mode is timed as sign-off times it, with both test
# inputs held low.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
unset -nocomplain ::env(AFF_FLOW)
set ::clock_tree_built 1
source $::env(QUAD_FLOW_SDC)
set_propagated_clock [all_clocks]

eco_report_stage "before the ECO"

remove_fillers
set cells_before [eco_cell_places]
set nets_before [eco_net_signatures]

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Event output ready feed (quad_feed.tcl), first round only
set feed_moved 0
if {$round == 1} {
  source $scripts/quad_feed.tcl
  set feed_moved [straighten_feed]
}

# Clock slew, first round only, so that the last round leaves the tree as timed
# Register clock pins over 55 ps at the typical corner (the limit is 60) get a
# stronger driver, or a buffer of their own at the centre of the loads when the
# driver is already the largest.
set clock_buffer [lindex $::env(CTS_BUF_LIST) 0]
set slow_clock_pins [dict create]
foreach pin [get_pins -of_objects [all_registers] -filter is_clock] {
  if {$round == 1 && [get_property $pin slew_max] > 55.0} {
    dict lappend slow_clock_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
dict for {net_name pins} $slow_clock_pins {
  set net [get_nets $net_name]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  set master [get_property $driver ref_name]
  utl::info FLW 931 [format "clock net %s from %s (%s): %d pins over 55 ps" \
    $net_name [get_full_name $driver] $master [llength $pins]]
  if {[string match BUF* $master] && $master ne $clock_buffer} {
    replace_cell $driver $clock_buffer
    continue
  }
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / $micron / [llength $pins]}]
    set y [expr {$y + $pin_y / $micron / [llength $pins]}]
  }
  insert_buffer -buffer_cell $clock_buffer -net $net_name \
    -load_pins [lmap pin $pins {get_full_name $pin}] -location [list $x $y] \
    -buffer_name clock_slew -net_name clock_slew_net
  [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]] setSigType CLOCK
}

# Data slew, setup, hold
# Repair works on the extracted parasitics. Placement estimates of the clock
# nets read leaf slews of 420 ps and hold misses of 70 ps that the extraction
# doesn't show, so they are not used. Nets that the edits change are timed
# without wire until routed. A moved feed keeps its old extraction and would
# hold setup repair on the enables, so where the feed moved, paths from
# evt_out_ready are left out of setup repair. Repair aims below the limits by
# the margins.
repair_design -slew_margin $::env(QUAD_ECO_SLEW_MARGIN) -cap_margin 10 -verbose

# repair_design has no estimate of a routed net's wire here (EST-0027), so a data
# pin that the extraction still shows over its limit (place5638/A, 364 ps, at the
# end of a long net behind an INVx3, in run quad_08_eco) gets a buffer halfway
# along its net, which drives the pins over the limit.
eco_data_slew_buffers $::env(QUAD_ECO_SLEW_MARGIN)

if {$feed_moved} {
  set_false_path -setup -from [get_ports evt_out_ready]
}
repair_timing -setup -setup_margin $::env(QUAD_ECO_SETUP_MARGIN) -skip_buffering -max_passes 20 -verbose
if {$feed_moved} {
  unset_path_exceptions -setup -from [get_ports evt_out_ready]
}
repair_timing -hold -hold_margin $::env(QUAD_ECO_HOLD_MARGIN) -verbose
eco_report_stage "after repair"

# Legalization and global routing
set changed [eco_legalize $cells_before]
source $scripts/supply_connect.tcl
utl::info FLW 932 "$changed cells new, resized or moved"

set touched [eco_destroy_touched_wires $nets_before]
utl::info FLW 933 "$touched nets changed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_${round}_congestion.rpt
write_db $::env(RESULTS_DIR)/5_eco_${round}_grt.odb
set count [open $::env(RESULTS_DIR)/5_eco_${round}_touched w]
puts $count $touched
close $count

# Constraints are read again so that port delays follow the changed tree. The
# written SDC leaves the test inputs free, as the flow's own stages do, because
# the hand-off views are made from it.
set ::env(AFF_FLOW) 1
unset_case_analysis [get_ports {scan_en scan_mode}]
source $::env(QUAD_FLOW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_eco_${round}.sdc

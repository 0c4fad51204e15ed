# Timing ECO on the routed quadrant

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# The typical corner is loaded as well, because sign-off judges clock slew there.
set ::env(CORNERS) "slow fast typical"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(QUAD_ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set scripts [file dirname [file normalize [info script]]]
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Parasitics and constraints
# The functional mode is timed as sign-off times it, with both test inputs held low.
foreach corner {slow fast typical} {
  read_spef -corner $corner $::env(QUAD_ECO_SPEF_[string toupper $corner])
}
unset -nocomplain ::env(AFF_FLOW)
set ::clock_tree_built 1
source $::env(QUAD_FLOW_SDC)
set_propagated_clock [all_clocks]

proc report_stage {title} {
  puts "$title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -violators -scenes slow
}
report_stage "before the ECO"

# Net signatures
# A net whose pins, cells or cell positions differ after the edits loses its
# wires, so that the router rebuilds it from the incremental guides.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before [net_signatures]

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Event output ready feed
# The router took evt_out_ready from the north edge to the output queue through
# the channel between banks 0 and 1 and back, about 180 um of wire for a 100 um drop,
# and the queue's gate enables missed setup by up to 48 ps. The repeaters on the
# feed are moved onto a straight line down the channel below the port, evenly
# spaced between the first one and the last, which stays beside its loads.
set port [$block findBTerm evt_out_ready]
lassign [$port getFirstPinLocation] found port_x port_y
set repeaters {}
set net [$port getNet]
while 1 {
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1} break
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} break
  lappend repeaters $inst
  set net [[$inst findITerm Y] getNet]
}
set channel_left 0
set channel_right [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $port_x} {
    set channel_left [expr {max($channel_left, [$box xMax])}]
  } elseif {[$box xMin] >= $port_x} {
    set channel_right [expr {min($channel_right, [$box xMin])}]
  }
}
set widest [tcl::mathfunc::max {*}[lmap inst $repeaters {[$inst getMaster] getWidth}]]
set feed_x [expr {max($channel_left + round(2 * $micron), min($channel_right - round(2 * $micron) - $widest, $port_x))}]
if {[llength $repeaters] > 2} {
  set top [lindex [[lindex $repeaters 0] getLocation] 1]
  set bottom [lindex [[lindex $repeaters end] getLocation] 1]
  set steps [expr {[llength $repeaters] - 1}]
  for {set index 0} {$index < $steps} {incr index} {
    set y [expr {round($top + ($bottom - $top) * double($index) / $steps)}]
    [lindex $repeaters $index] setLocation $feed_x $y
  }
}
utl::info FLW 930 [format "evt_out_ready feed: %d repeaters, moved to x = %.2f um" \
  [llength $repeaters] [expr {$feed_x / $micron}]]

# Clock slew
# Register clock pins over 55 ps at the typical corner (the limit is 60) get a
# stronger driver, or a buffer of their own at the centre of the loads when the
# driver is already the largest.
set clock_buffer [lindex $::env(CTS_BUF_LIST) 0]
set slow_clock_pins [dict create]
foreach pin [get_pins -of_objects [all_registers] -filter is_clock] {
  if {[get_property $pin slew_max] > 55.0} {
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
# without wire until routed. The moved feed keeps its old extraction and would
# hold setup repair on the enables, so paths from evt_out_ready are left out of
# it, and repair goes to the synchronous reset paths from rst_n. Repair aims
# below the limits by the margins.
repair_design -slew_margin $::env(QUAD_ECO_SLEW_MARGIN) -cap_margin 10 -verbose
set_false_path -setup -from [get_ports evt_out_ready]
repair_timing -setup -setup_margin $::env(QUAD_ECO_SETUP_MARGIN) -skip_buffering -max_passes 20 -verbose
unset_path_exceptions -setup -from [get_ports evt_out_ready]
repair_timing -hold -hold_margin $::env(QUAD_ECO_HOLD_MARGIN) -verbose
report_stage "after repair"

# Legalization
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    incr changed
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
source $scripts/supply_connect.tcl
utl::info FLW 932 "$changed cells new, resized or moved"
write_db $::env(RESULTS_DIR)/5_eco_1_place.odb

# Wires of touched nets
set touched 0
set nets_after [net_signatures]
dict for {name pins} $nets_after {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
utl::info FLW 933 "$touched nets rerouted"

# Routing
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt
write_db $::env(RESULTS_DIR)/5_eco_2_grt.odb
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -verbose 1
write_db $::env(RESULTS_DIR)/5_eco_3_route.odb

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
source $scripts/supply_connect.tcl

# Constraints are read again so that port delays follow the changed tree. The
# written SDC leaves the test inputs free, as the flow's own stages do, because
# the hand-off views are made from it.
set ::env(AFF_FLOW) 1
unset_case_analysis [get_ports {scan_en scan_mode}]
source $::env(QUAD_FLOW_SDC)
set_propagated_clock [all_clocks]
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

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

# Parasitics and constraints, with the test inputs held low as sign-off times func
foreach corner {slow fast typical} {
  read_spef -corner $corner $::env(TOP_ECO_SPEF)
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

# Spare flop clocks
# The spare flops in the strips and channels hang on leaves 100 to 150 um away, and
# their clock pins stood at up to 264 ps of slew at TT against 60 (run top_09_route1).
# Each far clock pin of a spare, and of a buffer that clocks only spares, gets a
# chain of buffers along the way from its driver, one every 40 um and the last
# beside the pin.
proc spare_only {inst} {
  if {[string match spare_*_sdfhx1 [$inst getName]]} {
    return 1
  }
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] || [$iterm isClocked]} {
      if {![spare_only [$iterm getInst]]} {
        return 0
      }
    }
  }
  return 1
}

# A point at some distance from the pin on the way back to the driver, along x
# first or along y first
proc way_point {order pin_x pin_y driver_x driver_y distance} {
  if {$order eq "x"} {
    set along_x [expr {min($distance, abs($pin_x - $driver_x))}]
    set along_y [expr {$distance - $along_x}]
  } else {
    set along_y [expr {min($distance, abs($pin_y - $driver_y))}]
    set along_x [expr {$distance - $along_y}]
  }
  set x [expr {$pin_x + ($driver_x > $pin_x ? $along_x : -$along_x)}]
  set y [expr {$pin_y + ($driver_y > $pin_y ? $along_y : -$along_y)}]
  return [list $x $y]
}

proc over_macro {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set clock_step [expr {40.0 * $micron}]
set clock_buffer BUFx4_ASAP7_75t_L
set chained 0
set chain_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set inst [$iterm getInst]
    if {![spare_only $inst]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set length [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
    if {$length <= $clock_step} continue
    # Distances back from the pin along the way to the driver
    set distances [list [expr {2.0 * $micron}]]
    for {set distance [expr {2.0 * $micron + $clock_step}]} {$distance < $length - $clock_step / 2} \
        {set distance [expr {$distance + $clock_step}]} {
      lappend distances $distance
    }
    # Of the two L-shaped ways, the one with fewer buffers over a macro
    set best {}
    foreach order {x y} {
      set places {}
      set over 0
      foreach distance $distances {
        lassign [way_point $order $pin_x $pin_y $driver_x $driver_y $distance] x y
        lappend places [list $x $y]
        incr over [over_macro $macro_boxes $x $y]
      }
      if {$best eq "" || $over < [lindex $best 0]} {
        set best [list $over $places]
      }
    }
    set load [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    foreach place [lindex $best 1] {
      lassign $place x y
      set load_net [get_full_name [get_nets -of_objects $load]]
      insert_buffer -buffer_cell $clock_buffer -net $load_net -load_pins [list [get_full_name $load]] \
        -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
        -buffer_name spare_clock -net_name spare_clock_net
      set new_net [sta::sta_to_db_net [get_nets -of_objects $load]]
      $new_net setSigType CLOCK
      set load [get_pins [[[$new_net getFirstOutput] getInst] getName]/A]
      incr chain_buffers
    }
    incr chained
  }
}
utl::info FLW 950 "$chained spare clock pins get $chain_buffers chain buffers"

# Data slew, setup, hold
# Repair works on the extracted parasitics, and nets that the edits change are
# timed without wire until routed. Repair aims below the limits by the margins.
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -skip_buffering -max_passes 20 -verbose
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -verbose
eco_report_stage "after repair"

# Legalization and routing
set changed [eco_legalize $cells_before]
source $scripts/supply_connect.tcl
utl::info FLW 951 "$changed cells new, resized or moved"
write_db $::env(RESULTS_DIR)/5_eco_1_place.odb

set touched [eco_destroy_touched_wires $nets_before]
utl::info FLW 952 "$touched nets changed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt
utl::info FLW 953 "[eco_destroy_all_wires] nets to route again from their guides"
write_db $::env(RESULTS_DIR)/5_eco_2_grt.odb
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -verbose 1
write_db $::env(RESULTS_DIR)/5_eco_3_route.odb

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
source $scripts/supply_connect.tcl

# The written SDC leaves the test inputs free, as the flow's own stages do.
set ::env(AFF_FLOW) 1
unset_case_analysis [get_ports {scan_en scan_mode}]
source $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

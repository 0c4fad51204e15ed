# Steps shared by the ECOs on a routed database

proc eco_report_stage {title} {
  puts "$title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -violators -scenes slow
}

# A net whose pins, cells or cell positions differ after the edits loses its
# wires, so that the router rebuilds it from the incremental guides.
proc eco_net_signatures {} {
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

proc eco_cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# Unchanged cells are locked, so that only new and resized cells move.
proc eco_legalize {cells_before} {
  set locked {}
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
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
  return $changed
}

proc eco_destroy_touched_wires {nets_before} {
  set block [ord::get_db_block]
  set touched 0
  dict for {name pins} [eco_net_signatures] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  return $touched
}

# Every data wire is removed, and the router rebuilds the whole block from the
# guides. This is the last resort of an ECO round's routing, after the router
# found pins without access twice (DRT-1231, run quad_09_eco).
proc eco_destroy_all_wires {} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Parasitics of the routed database, extracted in this session with the flow's
# rules and read for every loaded corner. extract_parasitics rewrites the
# database's wires as it goes, and a database written after it came back with
# 600,000 shorts in the router's first pass, so a session that extracts never
# writes its database.
proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Wires of the nets on pins that an earlier try of the router found without
# access (DRT-1231 lines of its log)
proc eco_destroy_pin_nets {log} {
  set block [ord::get_db_block]
  set destroyed 0
  set channel [open $log]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} continue
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 973 "router log names pin $pin, which is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
  }
  close $channel
  return $destroyed
}

# A buffer halfway between the driver and the data pins that are over the slew limit
# less the margin (percent), driving those pins
proc eco_data_slew_buffers { margin } {
  set micron [expr { double([[ord::get_db_block] getDbUnitsPerMicron]) }]
  set limit 320.0
  set slew_nets [dict create]
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    if {[get_property $pin slew_max] <= $limit * (1.0 - $margin / 100.0)} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    # Clock buffer inputs are not register clock pins, so the net's own type decides.
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    dict lappend slew_nets [get_full_name $net] $pin
  }
  dict for {net_name pins} $slew_nets {
    set driver [lindex [get_pins -of_objects [get_nets $net_name] -filter "direction == output"] 0]
    if {$driver eq ""} continue
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / $micron / [llength $pins]}]
      set y [expr {$y + $pin_y / $micron / [llength $pins]}]
    }
    set x [expr {($x + $driver_x / $micron) / 2.0}]
    set y [expr {($y + $driver_y / $micron) / 2.0}]
    utl::info FLW 934 [format "data slew on %s: %d pins, buffer at (%.2f, %.2f) um" \
      $net_name [llength $pins] $x $y]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $net_name \
      -load_pins [lmap pin $pins {get_full_name $pin}] -location [list $x $y] \
      -buffer_name data_slew -net_name data_slew_net
  }
}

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
# guides, the incremental ones for the nets that the edits changed. With only the
# touched nets' wires removed, the router stopped with DRT-1231 (a pin without
# access point) on pins 11 to 16 um from any changed cell (run quad_08_eco).
# Clock wires stay unless the edits touched the net. In run quad_11_eco they were
# rebuilt as well, and hold on a few scan inputs moved by up to 40 ps, most likely
# through the clock arrivals; that cause has not been checked path by path.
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

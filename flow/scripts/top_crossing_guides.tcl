# Route guides over the quadrants on M7 for the buses that cross a quadrant row
#
# The quadrant's abstract blocks M1 to M6, so a net from the south edge to a north
# quadrant (or from a south quadrant to the north edge) can cross the near quadrant
# only on M7. The global router's layer assignment keeps such a net on the vertical
# layer of its pins (M3 or M5), where the quadrant leaves no capacity, and its overflow
# iterations then take the net round the quadrants through the vertical channel: about
# 370 um of M2 to M5 for a 160 um drop, and -343 ps of setup (run top_09_route1). Routing
# only these nets, with the layer range cut to M6 and M7, still put their vertical runs on
# M5. This hook runs after global routing and gives each two-pin net whose ends lie
# below and above one quadrant, within its x range, new guides: a via stack at each end,
# a jog on M6 outside the quadrant where the ends are not aligned, and one M7 run over
# the quadrant. The detailed router follows the guides.

proc crossing_guides {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$block getDieArea]
  set layers {}
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    dict set layers $name [$tech findLayer $name]
  }

  set quads {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "aff_quad" } {
      lappend quads [$inst getBBox]
    }
  }
  if { [llength $quads] != 4 } {
    error "aff_top: expected four quadrants, found [llength $quads]"
  }

  # Index of the gcell that holds a coordinate
  proc cell_index { lines value } {
    set index 0
    foreach line $lines {
      if { $line > $value } {
        break
      }
      incr index
    }
    return [expr { max(0, $index - 1) }]
  }
  proc cell_low { lines index } {
    return [lindex $lines $index]
  }
  proc cell_high { lines index limit } {
    if { $index + 1 < [llength $lines] } {
      return [lindex $lines [expr { $index + 1 }]]
    }
    return $limit
  }

  set count 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set ends {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        set box [$iterm getBBox]
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
      set inst [$iterm getInst]
      set kind [expr { [[$inst getMaster] getName] == "aff_quad" ? "quad" : "cell" }]
      set pin_layer M1
      if { $kind == "quad" } {
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach geometry [$mpin getGeometry] {
            set pin_layer [[$geometry getTechLayer] getName]
          }
        }
      }
      lappend ends [list $kind $x $y $pin_layer]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
          set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
          lappend ends [list port $x $y [[$box getTechLayer] getName]]
        }
      }
    }
    if { [llength $ends] != 2 } {
      continue
    }
    lassign [lsort -real -index 2 $ends] low high
    lassign $low low_kind low_x low_y low_layer
    lassign $high high_kind high_x high_y high_layer

    # Does the straight drop cross a quadrant?
    set crossed ""
    foreach box $quads {
      if { $low_y < [$box yMin] && $high_y > [$box yMax]
           && $low_x >= [$box xMin] && $low_x <= [$box xMax]
           && $high_x >= [$box xMin] && $high_x <= [$box xMax] } {
        set crossed $box
      }
    }
    if { $crossed == "" } {
      continue
    }

    # The M7 run follows the end that is a quadrant pin or a port, since those were
    # placed one above the other; the other end jogs on M6 outside the quadrant.
    if { $high_kind != "cell" } {
      set trunk_x $high_x
    } elseif { $low_kind != "cell" } {
      set trunk_x $low_x
    } else {
      set trunk_x $high_x
    }
    set trunk_column [cell_index $grid_x $trunk_x]

    $net clearGuides
    set guides {}
    foreach end [list $low $high] side {low high} {
      lassign $end kind x y pin_layer
      set column [cell_index $grid_x $x]
      set row [cell_index $grid_y $y]
      # A quadrant pin sits on the quadrant's edge, so only its own layer reaches
      # it, through the gcell that straddles the edge, and the stack stands two
      # gcells outside, clear of the quadrant's obstruction.
      set first [lsearch {M1 M2 M3 M4 M5 M6 M7} $pin_layer]
      set x0 [cell_low $grid_x $column]
      set x1 [cell_high $grid_x $column [$die xMax]]
      if { $kind == "quad" } {
        set step [expr { $side == "low" ? 1 : -1 }]
        set stack_row [expr { $row + 2 * $step }]
        set y0 [cell_low $grid_y [expr { min($row, $stack_row) }]]
        set y1 [cell_high $grid_y [expr { max($row, $stack_row) }] [$die yMax]]
        lappend guides [list $pin_layer $x0 $y0 $x1 $y1 1]
        set y0 [cell_low $grid_y [expr { min($row + $step, $stack_row) }]]
        set y1 [cell_high $grid_y [expr { max($row + $step, $stack_row) }] [$die yMax]]
        foreach name [lrange {M1 M2 M3 M4 M5 M6 M7} [expr { $first + 1 }] end] {
          lappend guides [list $name $x0 $y0 $x1 $y1 0]
        }
      } else {
        set stack_row $row
        set y0 [cell_low $grid_y $row]
        set y1 [cell_high $grid_y $row [$die yMax]]
        foreach name [lrange {M1 M2 M3 M4 M5 M6 M7} $first end] {
          lappend guides [list $name $x0 $y0 $x1 $y1 [expr { $name == $pin_layer }]]
        }
      }
      # Jog along the stack's row to the trunk's column
      if { $column != $trunk_column } {
        set jx0 [cell_low $grid_x [expr { min($column, $trunk_column) }]]
        set jx1 [cell_high $grid_x [expr { max($column, $trunk_column) }] [$die xMax]]
        set sy0 [cell_low $grid_y $stack_row]
        set sy1 [cell_high $grid_y $stack_row [$die yMax]]
        lappend guides [list M6 $jx0 $sy0 $jx1 $sy1 0]
        set tx0 [cell_low $grid_x $trunk_column]
        set tx1 [cell_high $grid_x $trunk_column [$die xMax]]
        lappend guides [list M7 $tx0 $sy0 $tx1 $sy1 0]
      }
      dict set rows $side $stack_row
    }
    set tx0 [cell_low $grid_x $trunk_column]
    set tx1 [cell_high $grid_x $trunk_column [$die xMax]]
    set ty0 [cell_low $grid_y [dict get $rows low]]
    set ty1 [cell_high $grid_y [dict get $rows high] [$die yMax]]
    lappend guides [list M7 $tx0 $ty0 $tx1 $ty1 0]

    foreach guide $guides {
      lassign $guide name x0 y0 x1 y1 on_pin
      set layer [dict get $layers $name]
      set index [lsearch {M1 M2 M3 M4 M5 M6 M7} $name]
      set via_name [lindex {M1 M2 M3 M4 M5 M6 M7} [expr { $index == 6 ? 5 : $index + 1 }]]
      set guide_db [odb::dbGuide_create $net $layer [dict get $layers $via_name] \
        [odb::new_Rect $x0 $y0 $x1 $y1] 0]
      if { $on_pin } {
        $guide_db setIsConnectedToTerm 1
      }
    }
    incr count
  }
  utl::info FLW 940 "$count nets crossing a quadrant get M7 guides"
  return $count
}

crossing_guides

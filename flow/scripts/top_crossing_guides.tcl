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
#
# Each M7 run takes a gcell column with free M7 tracks: the top's M7 supply straps (two
# of 0.544 um every 10.8 um) fill whole columns, and runs guided there stalled the
# detailed router at about 190 violations, nine in ten within 0.3 um of a strap pair
# (run top_12_guides_outside). Each end's via stack and M6 jog get a band of four
# gcell rows outside the quadrant, so that an M6 supply strap cannot fill them either.


source [file join [file dirname [info script]] top_quadrants.tcl]

proc crossing_guides {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$block getDieArea]
  set names {M1 M2 M3 M4 M5 M6 M7}
  set layers {}
  foreach name $names {
    dict set layers $name [$tech findLayer $name]
  }
  set columns [llength $grid_x]
  set rows_count [llength $grid_y]
  set cell_w [expr { [lindex $grid_x 1] - [lindex $grid_x 0] }]
  set cell_h [expr { [lindex $grid_y 1] - [lindex $grid_y 0] }]

  set quads [quadrant_boxes]

  # Index of the gcell that holds a coordinate (the grid is uniform but for the last cell)
  proc cell_index { value step count } {
    return [expr { max(0, min($count - 1, $value / $step)) }]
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

  # Free M7 tracks in each gcell column: a track is lost where a wire on it would come
  # within the layer's spacing of a supply strap.
  set m7 [dict get $layers M7]
  set clearance [expr { [$m7 getSpacing] + [$m7 getWidth] / 2 }]
  set straps {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] && [$sbox getTechLayer] == $m7 } {
          lappend straps [list [expr { [$sbox xMin] - $clearance }] [expr { [$sbox xMax] + $clearance }]]
        }
      }
    }
  }
  if { [llength $straps] == 0 } {
    error "aff_top: no M7 supply straps found"
  }
  set straps [lsort -integer -index 0 $straps]
  set free [lrepeat $columns 0]
  set track_grid [$block findTrackGrid $m7]
  foreach x [$track_grid getGridX] {
    set blocked 0
    foreach strap $straps {
      lassign $strap a b
      if { $a > $x } {
        break
      }
      if { $x < $b } {
        set blocked 1
        break
      }
    }
    if { !$blocked } {
      set column [cell_index $x $cell_w $columns]
      lset free $column [expr { [lindex $free $column] + 1 }]
    }
  }
  # At most every other free track of a column carries a run, which leaves room for the
  # vias at its ends.
  set used [lrepeat $columns 0]
  proc pick_column { ideal free_name used_name columns } {
    upvar $free_name free $used_name used
    for { set distance 0 } { $distance < 40 } { incr distance } {
      foreach column [list [expr { $ideal + $distance }] [expr { $ideal - $distance }]] {
        if { $column < 0 || $column >= $columns } {
          continue
        }
        if { [lindex $used $column] < [lindex $free $column] / 2 } {
          lset used $column [expr { [lindex $used $column] + 1 }]
          return $column
        }
      }
    }
    error "aff_top: no free M7 column within 40 gcells of column $ideal"
  }

  # Does a gcell row overlap a quadrant over a column range?
  proc row_in_quad { row column_low column_high grid_x grid_y quads die } {
    set y0 [cell_low $grid_y $row]
    set y1 [cell_high $grid_y $row [$die yMax]]
    set x0 [cell_low $grid_x $column_low]
    set x1 [cell_high $grid_x $column_high [$die xMax]]
    foreach box $quads {
      if { $y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin] } {
        return 1
      }
    }
    return 0
  }

  set cluster_limit [expr { 30 * [$block getDbUnitsPerMicron] }]
  set count 0
  set moved 0
  set multi 0
  set skipped 0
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
    if { [llength $ends] < 2 } {
      continue
    }

    # Does the net cross a quadrant: every end within its x range, some below it and
    # the rest above it?
    set low_group {}
    set high_group {}
    foreach box $quads {
      set below {}
      set above {}
      set inside 1
      foreach end $ends {
        lassign $end kind x y
        if { $x < [$box xMin] || $x > [$box xMax] } {
          set inside 0
          break
        }
        if { $y < [$box yMin] } {
          lappend below $end
        } elseif { $y > [$box yMax] } {
          lappend above $end
        } else {
          set inside 0
          break
        }
      }
      if { $inside && [llength $below] > 0 && [llength $above] > 0 } {
        set low_group $below
        set high_group $above
        break
      }
    }
    if { $low_group == "" } {
      continue
    }
    # A side with several ends must be cells within 30 um of each other: they share one
    # box of guides on M1 to M7.
    set usable 1
    foreach group [list $low_group $high_group] {
      if { [llength $group] == 1 } {
        continue
      }
      set xs {}
      set ys {}
      foreach end $group {
        lassign $end kind x y
        if { $kind != "cell" } {
          set usable 0
        }
        lappend xs $x
        lappend ys $y
      }
      if { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $cluster_limit
           || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $cluster_limit } {
        set usable 0
      }
    }
    if { !$usable } {
      incr skipped
      continue
    }
    if { [llength $ends] > 2 } {
      incr multi
    }

    # The M7 run starts from the column of the end that is a quadrant pin or a port,
    # since those were placed one above the other, and moves to the nearest column with
    # a free M7 track.
    set ideal_x ""
    foreach group [list $high_group $low_group] {
      lassign [lindex $group 0] kind x
      if { [llength $group] == 1 && $kind != "cell" && $ideal_x == "" } {
        set ideal_x $x
      }
    }
    if { $ideal_x == "" } {
      lassign [lindex $high_group 0] kind ideal_x
    }
    set ideal_column [cell_index $ideal_x $cell_w $columns]
    set trunk_column [pick_column $ideal_column free used $columns]
    if { $trunk_column != $ideal_column } {
      incr moved
    }

    $net clearGuides
    set guides {}
    set band_rows {}
    foreach group [list $low_group $high_group] side {low high} {
      if { [llength $group] == 1 && [lindex $group 0 0] == "quad" } {
        # A quadrant pin sits on the quadrant's edge: only its own layer reaches it,
        # through the gcell that straddles the edge, and the stack and jog use a band
        # of four rows outside the quadrant.
        lassign [lindex $group 0] kind x y pin_layer
        set column [cell_index $x $cell_w $columns]
        set row [cell_index $y $cell_h $rows_count]
        set column_low $column
        set column_high $column
        set first [lsearch $names $pin_layer]
        set x0 [cell_low $grid_x $column]
        set x1 [cell_high $grid_x $column [$die xMax]]
        set step [expr { $side == "low" ? 1 : -1 }]
        set band {}
        foreach offset {1 2 3 4} {
          lappend band [expr { $row + $offset * $step }]
        }
        set far [lindex $band end]
        set y0 [cell_low $grid_y [expr { min($row, $far) }]]
        set y1 [cell_high $grid_y [expr { max($row, $far) }] [$die yMax]]
        lappend guides [list $pin_layer $x0 $y0 $x1 $y1 1]
        set stack_layers [lrange $names [expr { $first + 1 }] end]
      } else {
        # Cells or a port: the whole stack over the gcells that hold them, and the band is
        # their rows and the rows on either side that lie outside every quadrant.
        set column_low $columns
        set column_high -1
        set row_low $rows_count
        set row_high -1
        set first 6
        foreach end $group {
          lassign $end kind x y pin_layer
          set column [cell_index $x $cell_w $columns]
          set row [cell_index $y $cell_h $rows_count]
          set column_low [expr { min($column_low, $column) }]
          set column_high [expr { max($column_high, $column) }]
          set row_low [expr { min($row_low, $row) }]
          set row_high [expr { max($row_high, $row) }]
          set first [expr { min($first, [lsearch $names $pin_layer]) }]
        }
        set pin_layer [lindex $names $first]
        set x0 [cell_low $grid_x $column_low]
        set x1 [cell_high $grid_x $column_high [$die xMax]]
        set span_low [expr { min($column_low, $trunk_column) }]
        set span_high [expr { max($column_high, $trunk_column) }]
        set band {}
        for { set candidate [expr { $row_low - 1 }] } { $candidate <= $row_high + 1 } { incr candidate } {
          if { $candidate < 0 || $candidate >= $rows_count } {
            continue
          }
          if { ($candidate < $row_low || $candidate > $row_high)
               && [row_in_quad $candidate $span_low $span_high $grid_x $grid_y $quads $die] } {
            continue
          }
          lappend band $candidate
        }
        set y0 [cell_low $grid_y $row_low]
        set y1 [cell_high $grid_y $row_high [$die yMax]]
        foreach name [lrange $names $first end] {
          lappend guides [list $name $x0 $y0 $x1 $y1 [expr { $name == $pin_layer }]]
        }
        set stack_layers {M6 M7}
      }
      set band [lsort -integer $band]
      set by0 [cell_low $grid_y [lindex $band 0]]
      set by1 [cell_high $grid_y [lindex $band end] [$die yMax]]
      foreach name $stack_layers {
        lappend guides [list $name $x0 $by0 $x1 $by1 0]
      }
      # Jog on M6 along the band to the run's column
      if { $trunk_column < $column_low || $trunk_column > $column_high } {
        set jx0 [cell_low $grid_x [expr { min($column_low, $trunk_column) }]]
        set jx1 [cell_high $grid_x [expr { max($column_high, $trunk_column) }] [$die xMax]]
        lappend guides [list M6 $jx0 $by0 $jx1 $by1 0]
      }
      lappend band_rows {*}$band
    }
    set band_rows [lsort -integer $band_rows]
    set tx0 [cell_low $grid_x $trunk_column]
    set tx1 [cell_high $grid_x $trunk_column [$die xMax]]
    set ty0 [cell_low $grid_y [lindex $band_rows 0]]
    set ty1 [cell_high $grid_y [lindex $band_rows end] [$die yMax]]
    lappend guides [list M7 $tx0 $ty0 $tx1 $ty1 0]

    foreach guide $guides {
      lassign $guide name x0 y0 x1 y1 on_pin
      set layer [dict get $layers $name]
      set index [lsearch $names $name]
      set via_name [lindex $names [expr { $index == 6 ? 5 : $index + 1 }]]
      set guide_db [odb::dbGuide_create $net $layer [dict get $layers $via_name] \
        [odb::new_Rect $x0 $y0 $x1 $y1] 0]
      if { $on_pin } {
        $guide_db setIsConnectedToTerm 1
      }
    }
    incr count
  }
  utl::info FLW 940 "$count nets crossing a quadrant get M7 guides ($multi with more than two pins,\
    $moved off their pin's column); $skipped crossing nets are left to the global router"
  return $count
}

crossing_guides

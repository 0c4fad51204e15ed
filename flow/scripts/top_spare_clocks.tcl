# Clock buffer chains to the spare flops, shared by the top's clock-tree hook and its ECO
#
# The spare flops in the strips and channels hang on leaves 100 to 300 um away, and
# their clock pins stood at up to 264 ps of slew at TT against 60 (run top_09_route1).
# Each far clock pin of a spare, and of a buffer that clocks only spares, gets a
# chain of buffers along the way from its driver, one every step and the last beside
# the pin. The way is the shortest one on a 4 um grid that stays off the quadrants and
# SRAMs: chains laid along the straight L over a quadrant had their buffers legalized
# in heaps at its edges, with 60 um wires between heaps, and the spare flops' clocks
# came up to 540 ps after the registers' (run top_15_detour_buffers).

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

# Grid of free cells: a cell is free where its centre lies outside every macro by at
# least half a cell.
proc spare_grid {cell_dbu} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set columns [expr {([$die xMax] - [$die xMin] + $cell_dbu - 1) / $cell_dbu}]
  set rows [expr {([$die yMax] - [$die yMin] + $cell_dbu - 1) / $cell_dbu}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $cell_dbu / 2}] [expr {[$box yMin] - $cell_dbu / 2}] \
        [expr {[$box xMax] + $cell_dbu / 2}] [expr {[$box yMax] + $cell_dbu / 2}]]
    }
  }
  set blocked [lrepeat [expr {$columns * $rows}] 0]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set c0 [expr {max(0, ($x0 - [$die xMin]) / $cell_dbu)}]
    set c1 [expr {min($columns - 1, ($x1 - [$die xMin]) / $cell_dbu)}]
    set r0 [expr {max(0, ($y0 - [$die yMin]) / $cell_dbu)}]
    set r1 [expr {min($rows - 1, ($y1 - [$die yMin]) / $cell_dbu)}]
    for {set r $r0} {$r <= $r1} {incr r} {
      for {set c $c0} {$c <= $c1} {incr c} {
        set cx [expr {[$die xMin] + $c * $cell_dbu + $cell_dbu / 2}]
        set cy [expr {[$die yMin] + $r * $cell_dbu + $cell_dbu / 2}]
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
          lset blocked [expr {$r * $columns + $c}] 1
        }
      }
    }
  }
  return [dict create columns $columns rows $rows cell $cell_dbu blocked $blocked \
    x0 [$die xMin] y0 [$die yMin]]
}

# Cell centres of the shortest free way from one point to another, first to last. The end
# cells count as free.
proc spare_way {grid from_x from_y to_x to_y} {
  set columns [dict get $grid columns]
  set rows [dict get $grid rows]
  set cell [dict get $grid cell]
  set blocked [dict get $grid blocked]
  set x0 [dict get $grid x0]
  set y0 [dict get $grid y0]
  set start [expr {min($rows - 1, ($from_y - $y0) / $cell) * $columns + min($columns - 1, ($from_x - $x0) / $cell)}]
  set goal [expr {min($rows - 1, ($to_y - $y0) / $cell) * $columns + min($columns - 1, ($to_x - $x0) / $cell)}]
  set parent [dict create $start -1]
  set queue [list $start]
  set head 0
  while {$head < [llength $queue]} {
    set here [lindex $queue $head]
    incr head
    if {$here == $goal} {
      break
    }
    set r [expr {$here / $columns}]
    set c [expr {$here % $columns}]
    foreach {dr dc} {0 1 0 -1 1 0 -1 0} {
      set nr [expr {$r + $dr}]
      set nc [expr {$c + $dc}]
      if {$nr < 0 || $nr >= $rows || $nc < 0 || $nc >= $columns} {
        continue
      }
      set next [expr {$nr * $columns + $nc}]
      if {[dict exists $parent $next]} {
        continue
      }
      if {[lindex $blocked $next] && $next != $goal} {
        continue
      }
      dict set parent $next $here
      lappend queue $next
    }
  }
  if {![dict exists $parent $goal]} {
    return {}
  }
  set way {}
  for {set here $goal} {$here != -1} {set here [dict get $parent $here]} {
    set way [linsert $way 0 [list [expr {$x0 + ($here % $columns) * $cell + $cell / 2}] \
      [expr {$y0 + ($here / $columns) * $cell + $cell / 2}]]]
  }
  return $way
}

# Pins within reach_um of their driver (Manhattan) keep their wire; by default the step.
proc chain_spare_clocks {clock_buffer step_um {reach_um ""}} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set cell [expr {round(4.0 * $micron)}]
  set grid [spare_grid $cell]
  set clock_step [expr {$step_um * $micron}]
  set reach [expr {($reach_um eq "" ? $step_um : $reach_um) * $micron}]
  set chained 0
  set chain_buffers 0
  set no_way 0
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
      if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= $reach} continue
      # The way from the pin back to the driver. The chain's first buffer stands 2 um from
      # the driver, so that the leaf net gains only a short stub; the next ones follow
      # every step, and the last stands 2 um from the pin. With the chains laid from the
      # pin, the leaf that fed most spares carried 158 fF of their long first wires, its
      # slew reached 638 ps, and an SRAM on the same leaf missed hold by 186 ps (run
      # top_16_spare_ways).
      set way [spare_way $grid $pin_x $pin_y $driver_x $driver_y]
      if {[llength $way] == 0} {
        incr no_way
        continue
      }
      set way [concat [list [list $pin_x $pin_y]] $way [list [list $driver_x $driver_y]]]
      set total 0.0
      for {set index 1} {$index < [llength $way]} {incr index} {
        lassign [lindex $way [expr {$index - 1}]] ax ay
        lassign [lindex $way $index] bx by
        set total [expr {$total + abs($bx - $ax) + abs($by - $ay)}]
      }
      # Distances from the pin along the way
      set margin [expr {2.0 * $micron}]
      set distances {}
      for {set from_driver $margin} {$from_driver < $total - $margin} {set from_driver [expr {$from_driver + $clock_step}]} {
        lappend distances [expr {$total - $from_driver}]
      }
      if {[llength $distances] > 0 && [lindex $distances end] > $margin + $clock_step / 4} {
        lappend distances $margin
      }
      set distances [lsort -real -increasing $distances]
      set places {}
      set length 0.0
      set wanted 0
      for {set index 1} {$index < [llength $way] && $wanted < [llength $distances]} {incr index} {
        lassign [lindex $way [expr {$index - 1}]] ax ay
        lassign [lindex $way $index] bx by
        set segment [expr {abs($bx - $ax) + abs($by - $ay)}]
        while {$wanted < [llength $distances] && [lindex $distances $wanted] <= $length + $segment} {
          set t [expr {$segment > 0 ? ([lindex $distances $wanted] - $length) / $segment : 0.0}]
          lappend places [list [expr {$ax + $t * ($bx - $ax)}] [expr {$ay + $t * ($by - $ay)}]]
          incr wanted
        }
        set length [expr {$length + $segment}]
      }
      set load [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      foreach place $places {
        lassign $place x y
        set load_net [get_full_name [get_nets -of_objects $load]]
        insert_buffer -buffer_cell $clock_buffer -net $load_net -load_pins [list [get_full_name $load]] \
          -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
          -buffer_name clock_chain -net_name clock_chain_net
        set new_net [sta::sta_to_db_net [get_nets -of_objects $load]]
        $new_net setSigType CLOCK
        set load [get_pins [[[$new_net getFirstOutput] getInst] getName]/A]
        incr chain_buffers
      }
      incr chained
    }
  }
  if {$no_way > 0} {
    utl::warn FLW 954 "$no_way spare clock pins have no way round the macros to their driver"
  }
  utl::info FLW 950 "$chained spare clock pins get $chain_buffers chain buffers"
  return $chain_buffers
}

# Buffers at the corners of the way round a quadrant, for nets that cross one sideways
#
# The quadrant's abstract blocks M1 to M6 and the top's only layer above, M7, runs
# north-south, so a net whose ends lie west and east of a quadrant, both within its
# height, must go round it through the middle channel or an edge strip. repair_design
# buffers the straight line over the quadrant, and its buffers were legalized at the two
# ends: u_quad3's pins in the vertical channel and the west strip were joined by a 220 um
# wire between two such buffers, which the router took round the quadrant (893 ps of slew
# and -25 ps of setup at global route, run top_14_crossing_buffers). So each such load
# gets two buffers ahead of repair_design, one at each corner of the way round: beside the
# quadrant's west and east sides, at the height of the nearest channel or strip. Every
# segment then runs over free rows, and repair_design buffers the long middle one along
# the channel.

source [file join [file dirname [info script]] top_quadrants.tcl]

proc detour_buffers { cell_name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set quads [quadrant_boxes]
  set cell [lindex [get_lib_cells */$cell_name] 0]
  if { $cell == "" } {
    error "aff_top: no cell $cell_name"
  }

  # Horizontal ways: the middle of each gap between quadrant rows and of each edge strip
  set edges [list [$die yMin] [$die yMax]]
  foreach box $quads {
    lappend edges [$box yMin] [$box yMax]
  }
  set edges [lsort -integer -unique $edges]
  set ways {}
  foreach { low high } $edges {
    lappend ways [expr { ($low + $high) / 2 }]
  }
  set side [expr { round(3.0 * $dbu) }]

  proc pin_xy { iterm } {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set box [[$iterm getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    return [list $x $y]
  }

  set targets {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    lassign [pin_xy $driver] dx dy
    foreach iterm [$net getITerms] {
      if { $iterm == $driver || ![$iterm isInputSignal] } {
        continue
      }
      lassign [pin_xy $iterm] lx ly
      foreach box $quads {
        if { min($dx, $lx) < [$box xMin] && max($dx, $lx) > [$box xMax]
             && min($dy, $ly) >= [$box yMin] && max($dy, $ly) <= [$box yMax] } {
          # The way that adds the least vertical run
          set best ""
          foreach way $ways {
            set cost [expr { abs($dy - $way) + abs($ly - $way) }]
            if { $best == "" || $cost < [lindex $best 1] } {
              set best [list $way $cost]
            }
          }
          set way [lindex $best 0]
          set west [expr { [$box xMin] - $side }]
          set east [expr { [$box xMax] + $side }]
          if { $lx > $dx } {
            set corners [list $east $west]
          } else {
            set corners [list $west $east]
          }
          lappend targets [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [lindex $corners 0] [lindex $corners 1] $way]
          break
        }
      }
    }
  }

  # The buffer at the load's corner goes in first, then the one at the driver's corner
  set count 0
  foreach target $targets {
    lassign $target inst_name pin_name near far way
    set load [get_pins $inst_name/$pin_name]
    foreach x [list $near $far] {
      set net [get_nets -of_objects $load]
      insert_buffer -buffer_cell $cell -net $net -load_pins [list $load] \
        -location [list [expr { double($x) / $dbu }] [expr { double($way) / $dbu }]] \
        -buffer_name detour_buf -net_name detour_net
      set new_net [sta::sta_to_db_net [get_nets -of_objects $load]]
      set load [get_pins [[[$new_net getFirstOutput] getInst] getName]/A]
    }
    incr count
  }
  utl::info FLW 943 "$count loads across a quadrant's width get two $cell_name each at the corners of the way round"
  return $count
}

detour_buffers BUFx4_ASAP7_75t_R

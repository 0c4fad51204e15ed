# Buffers at the quadrant outputs whose nets cross the other quadrant row
#
# A quadrant output that leaves across the other row (evt_out of a south quadrant to the
# north edge, evt_in_ready of a north quadrant to the south edge, the ready nets into the
# south strip) drives about 160 um of M7 over that quadrant. The quadrant's own output
# buffer then gave slews up to 0.93 ns at the far end and -68 ps at the outputs (run
# top_11_signoff), and repair_design cannot buffer the net over the quadrant: it put its
# buffers at the far end. So each such net gets a strong buffer in the channel or strip
# just outside the driving pin, ahead of repair_design, which may still size it.
#
# Global placement's timing-driven passes leave buffers of their own on some of these
# nets, placed wherever their other pins pulled them (wire5789 of evt_out_q0_data[54]
# stood in the west strip, 45 um west of the quadrant, and the output missed by 39 ps at
# global route in run top_15_detour_buffers). A chain of such single-load buffers counts
# as the net it leads to, and its buffers move beside the driving pin instead.

source [file join [file dirname [info script]] top_quadrants.tcl]

proc crossing_buffers { cell_name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set quads [quadrant_insts]
  if { [get_lib_cells */$cell_name] == "" } {
    error "aff_top: no cell $cell_name"
  }

  set targets {}
  foreach quad $quads {
    set own [$quad getBBox]
    foreach iterm [$quad getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" } {
        continue
      }
      # Single-load buffers after the pin
      set chain {}
      while { 1 } {
        set sinks {}
        foreach other [$net getITerms] {
          if { [$other isInputSignal] } {
            lappend sinks $other
          }
        }
        if { [llength $sinks] != 1 || [llength [$net getBTerms]] != 0 } {
          break
        }
        set next [[lindex $sinks 0] getInst]
        if { ![string match BUF* [[$next getMaster] getName]] } {
          break
        }
        lappend chain $next
        set net [[$next findITerm Y] getNet]
        if { $net == "NULL" } {
          break
        }
      }
      if { $net == "NULL" } {
        continue
      }
      set pin [$iterm getBBox]
      set px [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
      set py [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
      # Load positions: cell origins and port pins
      set loads {}
      foreach other [$net getITerms] {
        if { ![$other isInputSignal] } {
          continue
        }
        set box [[$other getInst] getBBox]
        lappend loads [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend loads [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      }
      if { [llength $loads] == 0 } {
        continue
      }
      # Crossed: another quadrant over the pin's x, with every load beyond it
      foreach quad_b $quads {
        if { $quad_b == $quad } {
          continue
        }
        set box [$quad_b getBBox]
        if { $px < [$box xMin] || $px > [$box xMax] } {
          continue
        }
        set up [expr { $py < [$box yMin] }]
        set crossing 1
        foreach load $loads {
          lassign $load lx ly
          if { $lx < [$box xMin] || $lx > [$box xMax]
               || ($up && $ly <= [$box yMax]) || (!$up && $ly >= [$box yMin]) } {
            set crossing 0
            break
          }
        }
        if { $crossing } {
          # Just outside the driving quadrant's edge, toward the crossed quadrant
          set offset [expr { round(1.0 * $dbu) }]
          set y [expr { $up ? [$own yMax] + $offset : [$own yMin] - $offset }]
          lappend targets [list [$net getName] [expr { double($px) / $dbu }] [expr { double($y) / $dbu }] $chain]
          break
        }
      }
    }
  }

  set count 0
  set moved 0
  foreach target $targets {
    lassign $target net_name x y chain
    if { [llength $chain] > 0 } {
      foreach inst $chain {
        $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
        $inst setPlacementStatus PLACED
        incr moved
      }
    } else {
      insert_buffer -net [get_nets $net_name] -buffer_cell [lindex [get_lib_cells */$cell_name] 0] \
        -location [list $x $y] -buffer_name cross_buf_$count -net_name cross_net_$count
    }
    incr count
  }
  utl::info FLW 944 "$count quadrant outputs that cross the other row get a $cell_name at the pin,\
    or their own buffers moved there ($moved buffers)"
  return $count
}

crossing_buffers BUFx8_ASAP7_75t_R

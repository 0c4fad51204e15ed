# Early clock-to-output arcs for a Liberty view that write_timing_model has just written

# write_timing_model writes one table for each clock-to-output arc, from the latest path
# without derates. A reader that times hold with it sees every output change as late as the
# slowest path allows (8.1 ps too late on u_quad2/stat_misroute at FF, run top_27_fix_round).
# We time each output again on the same terms (no derates, no load at the port) and add a copy
# of each such timing group that holds the earliest path. OpenSTA takes the larger of two
# parallel arcs for setup and the smaller for hold, so one library serves both, and the
# reader's own derates apply to both tables as to any cell. The copy needs an sdf_cond of its
# own, since OpenSTA keeps only the first of two arcs that agree in pins, type and condition.
# Its first line says "early arc", by which view_late_arcs.py leaves it out.
proc view_early_arcs { liberty sdc } {
  set clocks [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clocks [get_full_name $source] $clock
    }
  }
  set outputs [dict create]
  foreach port [all_outputs] {
    dict set outputs [get_full_name $port] $port
  }

  set stream [open $liberty]
  set lines [split [read $stream] "\n"]
  close $stream

  # Clock pins and edges of each output's clocked arcs
  set pin ""
  set launches [dict create]
  set related ""
  foreach line $lines {
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> name] } {
      set pin $name
    }
    if { [regexp {^\s*related_pin : "([^"]+)";} $line -> name] } {
      set related $name
    }
    if { [regexp {^\s*timing_type : (rising|falling)_edge;} $line -> edge] && [dict exists $outputs $pin] } {
      if { ![dict exists $clocks $related] } {
        utl::error FLW 970 "$pin has a clocked arc from $related, which no clock has as its source"
      }
      dict set launches $pin "$related $edge" 1
    }
  }

  # The terms of write_timing_model
  unset_timing_derate
  set_load 0 [all_outputs]
  foreach pin [dict keys $launches] {
    foreach launch [dict keys [dict get $launches $pin]] {
      set_output_delay 0 -clock [dict get $clocks [lindex $launch 0]] -add_delay [dict get $outputs $pin]
    }
  }

  # Earliest and latest arrival of each arc and output edge
  set arrivals [dict create]
  set untimed 0
  dict for {pin pin_launches} $launches {
    set several [expr { [dict size $pin_launches] > 1 }]
    foreach launch [dict keys $pin_launches] {
      lassign $launch related edge
      foreach transition { rise fall } {
        foreach side { max min } {
          if { $several } {
            set ends [find_timing_paths -[string map {rising rise falling fall} $edge]_from [dict get $clocks $related] \
              -${transition}_to [dict get $outputs $pin] -path_delay $side]
          } else {
            set ends [find_timing_paths -${transition}_to [dict get $outputs $pin] -path_delay $side]
          }
          if { [llength $ends] == 0 } {
            incr untimed
            continue
          }
          set point [lindex [get_property [lindex $ends 0] points] end]
          dict set arrivals "$pin $launch $transition $side" [get_property $point arrival]
        }
      }
    }
  }

  # Copies of the clocked output arcs with the earliest path's delays
  set text {}
  set pin ""
  set written 0
  set largest 0.0
  for { set index 0 } { $index < [llength $lines] } { incr index } {
    set line [lindex $lines $index]
    lappend text $line
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> name] } {
      set pin $name
    }
    if { ![regexp {^(\s*)timing\(\) \{$} $line -> indent] || ![dict exists $launches $pin] } {
      continue
    }
    set group [list $line]
    while { [lindex $lines [incr index]] ne "$indent\}" } {
      if { $index >= [llength $lines] } {
        utl::error FLW 971 "a timing group of $pin in $liberty has no end"
      }
      lappend group [lindex $lines $index]
      lappend text [lindex $lines $index]
    }
    lappend group "$indent\}"
    lappend text "$indent\}"
    set related ""
    set edge ""
    foreach member $group {
      regexp {^\s*related_pin : "([^"]+)";} $member -> related
      regexp {^\s*timing_type : (rising|falling)_edge;} $member -> edge
    }
    if { $edge eq "" } {
      continue
    }

    set shifts [dict create]
    foreach transition { rise fall } {
      set key "$pin $related $edge $transition"
      if { [dict exists $arrivals "$key max"] && [dict exists $arrivals "$key min"] } {
        set shift [expr { [dict get $arrivals "$key min"] - [dict get $arrivals "$key max"] }]
        if { $shift > 1e-3 } {
          utl::error FLW 972 "$pin $transition: the earliest path ($shift ps) is later than the latest"
        }
        dict set shifts $transition $shift
        set largest [expr { min($largest, $shift) }]
      }
    }
    lappend text "$indent[string trimleft [lindex $group 0]] /* early arc: earliest path, no derates */" \
      "$indent  sdf_cond : \"early\";"
    set transition ""
    foreach member [lrange $group 1 end] {
      regexp {^\s*cell_(rise|fall)\(} $member -> transition
      if { [regexp {^\s*(rise|fall)_transition\(} $member] } {
        set transition ""
      }
      if { $transition ne "" && [dict exists $shifts $transition] \
             && [regexp {^(\s*values\(")([^"]*)("\);)$} $member -> head numbers tail] } {
        set shifted {}
        foreach value [split $numbers ","] {
          lappend shifted [format "%.5f" [expr { [string trim $value] + [dict get $shifts $transition] }]]
        }
        set member "$head[join $shifted ","]$tail"
      }
      lappend text $member
    }
    incr written
  }
  if { $written == 0 } {
    utl::error FLW 973 "no clocked output arc in $liberty"
  }
  set stream [open $liberty w]
  puts -nonewline $stream [join $text "\n"]
  close $stream
  utl::info FLW 974 [format "%d early arcs in %s, up to %.1f ps before the late ones, %d arrivals without a timed path" \
    $written $liberty [expr { -$largest }] $untimed]

  # The SDC's own derates, loads and no output delays again
  foreach pin [dict keys $launches] {
    unset_output_delay [dict get $outputs $pin]
  }
  set stream [open $sdc]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^(set_timing_derate|set_load) } $line] } {
      eval $line
    }
  }
  close $stream
}

# Clock pins over the slew limit at the typical corner, mended on the routed top
#
# Sign-off judges clock slew at TT. In run top_18_make_signoff, 22 pins were over 60 ps:
# an SRAM and five spare flops on a leaf whose wire ran 102 um to the SRAM, the
# pass-through output register 118 um from its level-4 driver, and flops on a leaf in
# the south strip that also drives 26 of the spare flops' chain buffers, whose own
# output had 55 ps. Far pins get a buffer beside them,
# one for each group within the radius, and a leaf with a slow output of its own is
# split in two halves, each driven from the leaf's input.

proc typical_slew { pin } {
  set scenes [list [sta::find_scene typical]]
  set vertex [lindex [$pin vertices] 0]
  return [expr { max([$vertex slew_scenes_string rise $scenes max 0 2], \
    [$vertex slew_scenes_string fall $scenes max 0 2]) }]
}

proc iterm_pin { iterm } {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc iterm_distance { a b } {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr { abs([$box_a xCenter] - [$box_b xCenter]) + abs([$box_a yCenter] - [$box_b yCenter]) }]
}

# Location of the load nearest the group's centre, where a new buffer can stand
proc group_site { iterms } {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    incr sum_x [[$iterm getBBox] xCenter]
    incr sum_y [[$iterm getBBox] yCenter]
  }
  set x [expr { $sum_x / [llength $iterms] }]
  set y [expr { $sum_y / [llength $iterms] }]
  set best ""
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set distance [expr { abs([$box xCenter] - $x) + abs([$box yCenter] - $y) }]
    if { $best eq "" || $distance < [lindex $best 1] } {
      set best [list [list [$box xCenter] [$box yCenter]] $distance]
    }
  }
  return [lindex $best 0]
}

proc split_leaf { driver loads } {
  set block [ord::get_db_block]
  set inst [$driver getInst]
  set xs [lmap iterm $loads { [$iterm getBBox] xCenter }]
  set ys [lmap iterm $loads { [$iterm getBBox] yCenter }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? "xCenter" : "yCenter" }]
  set sorted [lsort -command [list apply { { axis a b } {
    expr { [[$a getBBox] $axis] - [[$b getBBox] $axis] } } } $axis] $loads]
  set half [expr { [llength $sorted] / 2 }]
  set moved [lrange $sorted $half end]

  set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
  set net [odb::dbNet_create $block [$inst getName]_split_net]
  $net setSigType CLOCK
  [$clone findITerm A] connect [[$inst findITerm A] getNet]
  [$clone findITerm Y] connect $net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [group_site $moved] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  lassign [group_site [lrange $sorted 0 [expr { $half - 1 }]]] x y
  $inst setLocation $x $y
}

proc repair_clock_sinks { limit radius_um cell_name } {
  set radius [expr { round($radius_um * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
  set over [dict create]
  foreach pin [all_registers -clock_pins] {
    if { [typical_slew $pin] > $limit } {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend over [[$iterm getNet] getName] $iterm
    }
  }

  set buffers 0
  set splits 0
  dict for { name iterms } $over {
    set net [[ord::get_db_block] findNet $name]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }

    # A leaf too slow at its own output is found before the far pins leave it. Its loads
    # can include the spare flops' chain buffers, but no buffer of the tree builder.
    set loads 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] eq "INPUT" } {
        incr loads
        if { [string match clkbuf_* [[$iterm getInst] getName]] } {
          set leaf 0
        }
      }
    }
    set slow_leaf [expr { $leaf && $loads > 8 && [typical_slew [iterm_pin $driver]] > 0.75 * $limit }]

    # Far pins, grouped from the farthest one
    set far {}
    foreach iterm $iterms {
      if { [iterm_distance $iterm $driver] > $radius } {
        lappend far $iterm
      }
    }
    set far [lsort -command [list apply { { driver a b } {
      expr { [iterm_distance $b $driver] - [iterm_distance $a $driver] } } } $driver] $far]
    while { [llength $far] > 0 } {
      set seed [lindex $far 0]
      set group {}
      set rest {}
      foreach iterm $far {
        if { [iterm_distance $iterm $seed] <= $radius } {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      lassign [group_site $group] x y
      insert_buffer -buffer_cell $cell_name -net $name -load_pins [lmap iterm $group { iterm_pin $iterm }] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_sink
      incr buffers
      set far $rest
    }

    if { $slow_leaf } {
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm getIoType] eq "INPUT" } {
          lappend loads $iterm
        }
      }
      split_leaf $driver $loads
      incr splits
    }
  }
  utl::info FLW 960 "[dict size $over] clock nets with pins over [format %.0f $limit] ps at TT:\
    $buffers buffers beside far pins, $splits leaves split"
}

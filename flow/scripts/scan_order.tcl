# Scan chain order against the built clock tree

source [file join [file dirname [info script]] scan_chains.tcl]

# Loads of a net, looking through the buffers that repair put on it
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[scan_loads $output]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Flops of chain k, from scan_in[k] onwards
proc scan_chain_flops {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set seen [dict create]
  while 1 {
    set next ""
    foreach iterm [scan_loads $net] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
        break
      }
    }
    if {$next eq "" || [dict exists $seen [$next getName]]} {
      break
    }
    dict set seen [$next getName] 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# Buffers left driving nothing once the chains moved
proc remove_dead_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set dead {}
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
      if {[llength [$output getBTerms]] || [llength [$output getITerms]] > 1} continue
      lappend dead $inst $output
    }
    if {![llength $dead]} {
      return $removed
    }
    foreach {inst output} $dead {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
}

# The chains visit the flops leaf by leaf, so that a hop stays on one leaf net
# of the tree wherever it can. Whole leaves go to the chains by the height of
# their centres, the lowest quarter of the flops to chain 0 as before. Each
# chain takes its leaves as a serpentine of 20 um bands over their centres,
# from the west edge and back, and each leaf's flops in the band's direction.
proc order_scan_chains {count} {
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set flops {}
  set hops_before 0
  for {set index 0} {$index < $count} {incr index} {
    set chain [scan_chain_flops $index]
    if {[llength $chain] < 2} {
      utl::error FLW 970 "scan chain $index has [llength $chain] flops after the clock tree"
    }
    set previous ""
    foreach flop $chain {
      set leaf [[$flop findITerm CLK] getNet]
      if {$previous ne "" && $leaf ne $previous} {
        incr hops_before
      }
      set previous $leaf
    }
    lappend flops {*}$chain
  }

  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set centres {}
  dict for {leaf members} $leaves {
    set xs [lmap flop $members {lindex [$flop getLocation] 0}]
    set ys [lmap flop $members {lindex [$flop getLocation] 1}]
    lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $micron}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $micron}] $members]
  }
  set centres [lsort -real -index 1 $centres]

  # Whole leaves to chains by height
  set groups {}
  set group {}
  set taken 0
  set total [llength $flops]
  foreach centre $centres {
    lappend group $centre
    incr taken [llength [lindex $centre 2]]
    if {$taken >= ([llength $groups] + 1) * $total / $count && [llength $groups] < $count - 1} {
      lappend groups $group
      set group {}
    }
  }
  lappend groups $group

  set chains {}
  foreach group $groups {
    set low [lindex $group 0 1]
    set high [lindex $group end 1]
    set bands [expr {max(2, 2 * round(($high - $low) / 40.0))}]
    set height [expr {($high - $low) / $bands + 1e-6}]
    set chain {}
    for {set band 0} {$band < $bands} {incr band} {
      set order [expr {$band % 2 ? "-decreasing" : "-increasing"}]
      set members [lmap centre $group {
        set offset [expr {int(([lindex $centre 1] - $low) / $height)}]
        if {min($offset, $bands - 1) != $band} continue
        set centre
      }]
      foreach centre [lsort -real -index 0 $order $members] {
        set located [lmap flop [lindex $centre 2] {list [lindex [$flop getLocation] 0] $flop}]
        foreach item [lsort -integer -index 0 $order $located] {
          lappend chain [lindex $item 1]
        }
      }
    }
    lappend chains $chain
  }
  set ordered [tcl::mathop::+ {*}[lmap chain $chains {llength $chain}]]
  if {$ordered != $total} {
    utl::error FLW 971 "scan chains: ordered $ordered of $total flops"
  }
  stitch_scan_chains $chains
  set removed [remove_dead_buffers]
  utl::info FLW 972 "scan chains ordered by clock leaf: [dict size $leaves] leaves, $hops_before hops between\
 leaves before and [expr {[dict size $leaves] - $count}] after, chains of\
 [join [lmap chain $chains {llength $chain}] {, }] flops; $removed dead buffers removed"
}

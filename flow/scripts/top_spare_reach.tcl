# Cells out of the spares' reach, pulled toward the nearest spare cluster
#
# The Floorplan chapter's ECO reserve wants a spare flop and six spare gates within 20 um
# (Manhattan, centre to centre) of every logic cell. The spare clusters are placed before
# repair, and repair put two buffers at the crossing of the channels, between the clusters
# of the middle strip and those of the vertical channel, 23.2 um from a full set (run
# top_27_fix_round). Each cell beyond SPARE_REACH_PULL_UM moves straight toward the
# nearest spare flop until it lies within that reach; legalization then places it on the
# nearest free site, and the router routes its nets again.

proc spare_reach_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Reach of a point: the larger of the nearest spare flop and the sixth-nearest spare gate,
# with the nearest flop's centre. Spares are looked up in bins of 20 um and the bins around.
proc spare_reach_of {point bins bin_size} {
  lassign $point x y
  set column [expr {int(floor($x / $bin_size))}]
  set row [expr {int(floor($y / $bin_size))}]
  set flop_best 1e30
  set flop_at {}
  set gate_distances {}
  for {set i -2} {$i <= 2} {incr i} {
    for {set j -2} {$j <= 2} {incr j} {
      set key [list [expr {$column + $i}] [expr {$row + $j}]]
      if {![dict exists $bins $key]} continue
      foreach spare [dict get $bins $key] {
        lassign $spare kind sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$kind eq "flop"} {
          if {$distance < $flop_best} {
            set flop_best $distance
            set flop_at [list $sx $sy]
          }
        } else {
          lappend gate_distances $distance
        }
      }
    }
  }
  set gate_distances [lsort -real $gate_distances]
  set gate_reach [expr {[llength $gate_distances] >= 6 ? [lindex $gate_distances 5] : 1e30}]
  return [list [expr {max($flop_best, $gate_reach)}] $flop_at]
}

proc spare_reach_pull {limit_um pull_um} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set bin_size [expr {20.0 * $micron}]
  set bins [dict create]
  set served {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
    if {[regexp {^spare_[0-9]+_} [$inst getName]]} {
      lassign [spare_reach_centre $inst] x y
      set kind [expr {[string match SDFH* [$master getName]] ? "flop" : "gate"}]
      dict lappend bins [list [expr {int(floor($x / $bin_size))}] [expr {int(floor($y / $bin_size))}]] \
        [list $kind $x $y]
    } else {
      lappend served $inst
    }
  }
  set limit [expr {$limit_um * $micron}]
  set pull [expr {$pull_um * $micron}]
  set moved 0
  set worst 0.0
  foreach inst $served {
    lassign [spare_reach_of [spare_reach_centre $inst] $bins $bin_size] reach flop_at
    if {$reach <= $pull} continue
    if {[$inst getPlacementStatus] ni {PLACED}} {
      utl::warn FLW 931 "[$inst getName] lies [format %.1f [expr {$reach / $micron}]] um from a full spare set\
        and is [$inst getPlacementStatus], so it stays"
      continue
    }
    if {[llength $flop_at] == 0} {
      utl::warn FLW 932 "[$inst getName] has no spare flop within 40 um (a new cell over a macro before\
        legalization), so it stays"
      continue
    }
    set worst [expr {max($worst, $reach)}]
    # Straight toward the flop: both coordinates shrink in proportion, so that the
    # Manhattan distance to the flop falls by the excess.
    lassign [spare_reach_centre $inst] x y
    lassign $flop_at fx fy
    set span [expr {abs($fx - $x) + abs($fy - $y)}]
    set step [expr {min(1.0, ($reach - $pull + 0.5 * $micron) / max($span, 1.0))}]
    set dx [expr {round($step * ($fx - $x))}]
    set dy [expr {round($step * ($fy - $y))}]
    lassign [$inst getLocation] lx ly
    $inst setLocation [expr {$lx + $dx}] [expr {$ly + $dy}]
    utl::info FLW 933 [format "%s %.1f um from a full spare set at (%.1f, %.1f) um: moved by (%.1f, %.1f) um\
      toward the flop at (%.1f, %.1f) um" [$inst getName] [expr {$reach / $micron}] [expr {$x / $micron}] \
      [expr {$y / $micron}] [expr {$dx / $micron}] [expr {$dy / $micron}] [expr {$fx / $micron}] \
      [expr {$fy / $micron}]]
    incr moved
  }
  utl::info FLW 934 [format "%d of %d cells beyond %.1f um of a full spare set moved; the farthest of them lay\
    %.1f um away (reach limit %.1f um)" $moved [llength $served] $pull_um [expr {$worst / $micron}] $limit_um]
  return $moved
}

# After legalization: every cell within the limit, or the stage fails
proc spare_reach_check {limit_um} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set bin_size [expr {20.0 * $micron}]
  set bins [dict create]
  set served {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
    lassign [spare_reach_centre $inst] x y
    if {[regexp {^spare_[0-9]+_} [$inst getName]]} {
      set kind [expr {[string match SDFH* [$master getName]] ? "flop" : "gate"}]
      dict lappend bins [list [expr {int(floor($x / $bin_size))}] [expr {int(floor($y / $bin_size))}]] \
        [list $kind $x $y]
    } else {
      lappend served $inst
    }
  }
  set misses 0
  foreach inst $served {
    lassign [spare_reach_of [spare_reach_centre $inst] $bins $bin_size] reach flop_at
    if {$reach > $limit_um * $micron} {
      utl::warn FLW 935 [format "%s still %.1f um from a full spare set" [$inst getName] [expr {$reach / $micron}]]
      incr misses
    }
  }
  utl::info FLW 936 "$misses of [llength $served] cells beyond $limit_um um of a full spare set after legalization"
  return $misses
}

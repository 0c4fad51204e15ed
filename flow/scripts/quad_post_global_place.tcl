# Spare clusters, then scan chains by location

source [file join [file dirname [info script]] scan_chains.tcl]

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $micron}]
set core_right [expr {[$core xMax] / $micron}]
set core_bottom [expr {[$core yMin] / $micron}]
set core_top [expr {[$core yMax] / $micron}]

# Nets that spare flops join: the clock net with the most flops, and scan enable
set scan_flops [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set inst
}]
set fanout [dict create]
foreach flop $scan_flops {
  dict incr fanout [[$flop findITerm CLK] getNet]
}
set ::spare_clock [lindex [lsort -integer -stride 2 -index 1 -decreasing $fanout] 0]
set ::spare_enable [[[lindex $scan_flops 0] findITerm SE] getNet]

# One cluster: a tie cell, a scan flop and six gates in a row, every input low.
# The gates and the tie are dont_touch, which global_connect skips, so their
# supply pins are joined here. The flop stays free, because the clock tree
# builder stops on a dont_touch register.
set ::spare_cells {TIELOx1 SDFHx1 NAND2x2 NOR2x2 INVx8 AOI22x1 OAI22x1 XOR2x2}
set ::spare_places {}

proc add_spare_cluster {x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set index [llength $::spare_places]
  lappend ::spare_places [list $x $y]

  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] <= $y * $micron && $y * $micron < [$box yMax]
        && [$box xMin] <= $x * $micron && $x * $micron < [$box xMax]} {
      set row $candidate
      break
    }
  }
  if {$row eq ""} {
    utl::error FLW 904 "no row under spare cluster $index at ($x, $y)"
  }
  set site [[$row getSite] getWidth]
  set left [expr {[[$row getBBox] xMin] + int($x * $micron - [[$row getBBox] xMin]) / $site * $site}]
  set bottom [[$row getBBox] yMin]

  set low [odb::dbNet_create $block "spare_${index}_low"]
  foreach cell $::spare_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    set inst [odb::dbInst_create $block $master "spare_${index}_[string tolower $cell]"]
    $inst setOrient [$row getOrient]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    set left [expr {$left + [$master getWidth]}]
    foreach mterm [$master getMTerms] {
      set iterm [$inst findITerm [$mterm getName]]
      switch -glob -- [$mterm getSigType],[$mterm getIoType],[$mterm getName] {
        POWER,*,* { $iterm connect [$block findNet VDD] }
        GROUND,*,* { $iterm connect [$block findNet VSS] }
        SIGNAL,OUTPUT,L { $iterm connect $low }
        CLOCK,*,* - SIGNAL,INPUT,CLK { $iterm connect $::spare_clock }
        SIGNAL,INPUT,SE { $iterm connect $::spare_enable }
        SIGNAL,INPUT,SI {}
        SIGNAL,INPUT,* { $iterm connect $low }
      }
    }
    if {![string match SDFH* $cell]} {
      $inst setDoNotTouch 1
    }
  }
}

# Whether a cluster already lies within reach of (x, y)
proc spare_near {x y reach} {
  foreach place $::spare_places {
    lassign $place px py
    if {abs($px - $x) < $reach && abs($py - $y) < $reach} {
      return 1
    }
  }
  return 0
}

# Bank boxes, west to east
set banks [lsort -real -index 0 [lmap inst [find_macros] {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $micron}}
}]]
set bank_bottom [tcl::mathfunc::min {*}[lmap bank $banks {lindex $bank 1}]]

# First every bank channel and the strips beside the bank row, evenly at most 20 um
# apart, with half a step at each end. At 28 um, cells halfway between two clusters
# in the strips were up to 22 um from a spare (run quad_07_route2), and with a fixed
# 20 um step from the bottom, cells at the north end of a channel were up to 20.8 um
# away (run quad_10_signoff).
set strip_count [expr {int(ceil(($core_top - $bank_bottom) / 20.0))}]
set strip_step [expr {($core_top - $bank_bottom) / $strip_count}]
set edges [list $core_left]
foreach bank $banks {
  lappend edges [lindex $bank 0] [lindex $bank 2]
}
lappend edges $core_right
foreach {gap_start gap_end} $edges {
  if {$gap_end - $gap_start < 4} continue
  set x [expr {($gap_start + $gap_end) / 2 - 2}]
  for {set index 0} {$index < $strip_count} {incr index} {
    add_spare_cluster $x [expr {$bank_bottom + ($index + 0.5) * $strip_step}]
  }
}

# Then along the south edge and over the logic band on a 12 um grid
set pitch 12.0
for {set y [expr {$core_bottom + 1}]} {$y < $bank_bottom - 2} {set y [expr {$y + $pitch}]} {
  for {set x [expr {$core_left + $pitch / 2 - 2}]} {$x < $core_right - 5} {set x [expr {$x + $pitch}]} {
    if {![spare_near $x $y [expr {$pitch / 2}]]} {
      add_spare_cluster $x $y
    }
  }
}
utl::info FLW 905 "added [llength $::spare_places] spare clusters"

# Scan chains: four equal groups by height, each a serpentine of 5 um bands that
# starts and ends at the west edge, near the scan pins
set flops [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  list [expr {$x / $micron}] [expr {$y / $micron}] $inst
}]
set flops [lsort -real -index 1 $flops]
set count [llength $flops]
set chains {}
for {set index 0} {$index < 4} {incr index} {
  set group [lrange $flops [expr {$index * $count / 4}] [expr {($index + 1) * $count / 4 - 1}]]
  set low [lindex $group 0 1]
  set high [lindex $group end 1]
  set bands [expr {max(2, 2 * round(($high - $low) / 10.0))}]
  set height [expr {($high - $low) / $bands + 1e-6}]
  set chain {}
  for {set band 0} {$band < $bands} {incr band} {
    set members [lmap flop $group {
      set offset [expr {int(([lindex $flop 1] - $low) / $height)}]
      if {min($offset, $bands - 1) != $band} continue
      set flop
    }]
    set order [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -real -index 0 $order $members] {
      lappend chain [lindex $flop 2]
    }
  }
  lappend chains $chain
}
stitch_scan_chains $chains
utl::info FLW 906 "stitched $count scan flops into [llength $chains] chains"

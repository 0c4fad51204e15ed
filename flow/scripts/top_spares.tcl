# Spare clusters over the top's rows
source [file join [file dirname [info script]] top_geometry.tcl]

set block [ord::get_db_block]

# Spare flops join the clock net with the most flops, and scan enable
set fanout [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict incr fanout [[$inst findITerm CLK] getNet]
    set ::spare_enable [[$inst findITerm SE] getNet]
  }
}
set ::spare_clock [lindex [lsort -integer -stride 2 -index 1 -decreasing $fanout] 0]

# One cluster: a tie cell, a scan flop and six gates in a row, every input low.
# The gates and the tie are dont_touch, which global_connect skips, so their supply
# pins are joined here. The flop stays free, because the clock tree builder stops on
# a dont_touch register.
set ::spare_cells { TIELOx1 SDFHx1 NAND2x2 NOR2x2 INVx8 AOI22x1 OAI22x1 XOR2x2 }
set ::spare_places {}
set ::spare_skipped 0

proc spare_cluster_width {} {
  set width 0
  foreach cell $::spare_cells {
    incr width [[[ord::get_db] findMaster ${cell}_ASAP7_75t_R] getWidth]
  }
  return $width
}

# Places a cluster with its left end near (x, y), in database units, inside one row.
# Where no row can hold it (under a macro), the place is skipped.
proc add_spare_cluster { x y } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set width [spare_cluster_width]

  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if { [$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax]
         && [$box xMax] - [$box xMin] >= $width } {
      set row $candidate
      break
    }
  }
  if { $row eq "" } {
    incr ::spare_skipped
    return
  }
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set left [expr { min($x, [$box xMax] - $width) }]
  set left [expr { [$box xMin] + (($left - [$box xMin]) / $site) * $site }]
  set bottom [$box yMin]

  set index [llength $::spare_places]
  lappend ::spare_places [list [expr { $left + $width / 2 }] [expr { $bottom + [$box dy] / 2 }]]
  set low [odb::dbNet_create $block "spare_${index}_low"]
  foreach cell $::spare_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    set inst [odb::dbInst_create $block $master "spare_${index}_[string tolower $cell]"]
    $inst setOrient [$row getOrient]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    set left [expr { $left + [$master getWidth] }]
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
    if { ![string match SDFH* $cell] } {
      $inst setDoNotTouch 1
    }
  }
}

# Whether a cluster centre already lies within reach of (x, y) in both directions
proc spare_near { x y reach } {
  foreach place $::spare_places {
    lassign $place px py
    if { abs($px - $x) < $reach && abs($py - $y) < $reach } {
      return 1
    }
  }
  return 0
}

set half_cluster [expr { [spare_cluster_width] / 2 }]
set core [$block getCoreArea]

# Strips and channels first, one cluster every 24 um along their middle.
# The edge strips run the whole width, over the ends of the SRAM column too.
set step [to_dbu 24.0]
set strip_rows [list \
  [expr { ([$core yMin] + $south_y) / 2 }] \
  [expr { ($north_y + $quad_height + [$core yMax]) / 2 }] \
  $middle_y]
foreach y $strip_rows {
  set start [expr { $y == $middle_y ? $west_x : [$core xMin] }]
  for { set x [expr { $start + $step / 2 }] } { $x < [$core xMax] } { incr x $step } {
    add_spare_cluster [expr { $x - $half_cluster }] $y
  }
}
set vertical_x [expr { $west_x + $quad_width + $channel_x / 2 }]
for { set y [expr { $south_y + $step / 2 }] } { $y < $north_y + $quad_height } { incr y $step } {
  if { ![spare_near $vertical_x $y [expr { $step / 2 }]] } {
    add_spare_cluster [expr { $vertical_x - $half_cluster }] $y
  }
}
set channel_clusters [llength $::spare_places]

# Then the west strip on an 18 um grid, around the SRAM column
set pitch [to_dbu 18.0]
for { set y [expr { [$core yMin] + $pitch / 2 }] } { $y < [$core yMax] } { incr y $pitch } {
  for { set x [expr { [$core xMin] + $pitch / 2 }] } { $x < $west_x } { incr x $pitch } {
    if { ![spare_near $x $y [expr { $pitch / 2 }]] } {
      add_spare_cluster [expr { $x - $half_cluster }] $y
    }
  }
}
# Then any place of the west strip that the grid left without a cluster within half a pitch,
# on a 6 um lattice: the grid's places under the SRAM column are skipped, which left the port
# and hold buffers beside the column's ends up to 24.6 um from a full set (run top_17_routed).
set fine [to_dbu 6.0]
for { set y [expr { [$core yMin] + $fine / 2 }] } { $y < [$core yMax] } { incr y $fine } {
  for { set x [expr { [$core xMin] + $fine / 2 }] } { $x < $west_x } { incr x $fine } {
    if { ![spare_near $x $y [expr { $pitch / 2 }]] } {
      add_spare_cluster [expr { max([$core xMin], $x - $half_cluster) }] $y
    }
  }
}
utl::info FLW 924 "added [llength $::spare_places] spare clusters, $channel_clusters of them in\
  strips and channels, $::spare_skipped places under macros skipped"

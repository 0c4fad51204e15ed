# Scan enable distribution
#
# Left to repair_design, the scan enable net kept 18 pass-through register pins
# along the north and south edges at up to 395 ps after routing (run
# top_21_make_signoff), because the estimate of its long nets missed their
# detours round the quadrants. The tree is laid out here from the placement
# instead: one leaf buffer for each 40 um tile of enable pins, one for each
# quadrant's scan_en pin at the pin, and one branch buffer for each region of
# about 130 x 105 um (or each 24 leaves of one), which the port then drives.
# repair_design and the timing repairs buffer the port's long wires afterwards.

set se_block [ord::get_db_block]
set se_micron [expr {double([$se_block getDbUnitsPerMicron])}]

# The buffers that synthesis and placement put on the net go first.
proc se_buffers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found $inst {*}[se_buffers_below [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc se_root {} {
  set net [[[ord::get_db_block] findBTerm scan_en] getNet]
  set loads [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

set se_old [lmap inst [se_buffers_below [se_root]] {string map {\\ {}} [$inst getName]}]
if {[llength $se_old]} {
  remove_buffers {*}$se_old
}
set se_net [se_root]
set se_tile 40.0
set se_leaf_limit 48

# Enable pins by tile, and quadrant pins alone
set se_tiles [dict create]
foreach iterm [$se_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  set x [expr {$x / $se_micron}]
  set y [expr {$y / $se_micron}]
  if {[[$inst getMaster] isBlock]} {
    set key [$inst getName]
  } else {
    set key [format "%d_%d" [expr {int($x / $se_tile)}] [expr {int($y / $se_tile)}]]
  }
  dict lappend se_tiles $key [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
}

proc se_pin_name {pin} {
  lassign $pin x y inst mterm
  return "[string map {\\ {}} [$inst getName]]/$mterm"
}

# The pin nearest the centre of a group, so that a buffer goes where cells can stand
proc se_centre {pins} {
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set nearest [lindex [lsort -real -index 0 [lmap pin $pins {
    list [expr {abs([lindex $pin 0] - $cx) + abs([lindex $pin 1] - $cy)}] [lindex $pin 0] [lindex $pin 1]
  }]] 0]
  lrange $nearest 1 2
}

# Leaf buffers, a tile split by x where it holds more pins than a leaf takes
dict for {key pins} $se_tiles {
  set pins [lsort -real -index 0 $pins]
  set parts [expr {int(ceil([llength $pins] / double($se_leaf_limit)))}]
  for {set part 0} {$part < $parts} {incr part} {
    set group [lrange $pins [expr {$part * [llength $pins] / $parts}] \
      [expr {($part + 1) * [llength $pins] / $parts - 1}]]
    set location [se_centre $group]
    set names [lmap pin $group {se_pin_name $pin}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [$se_net getName] -load_pins $names \
      -location $location -buffer_name scan_enable_leaf -net_name scan_enable_leaf_net
  }
}

# Branch buffers over the leaves of each region
set se_buffers [lmap inst [$se_block getInsts] {
  if {![string match scan_enable_leaf* [$inst getName]]} continue
  set inst
}]
set se_regions [dict create]
set se_die [$se_block getDieArea]
set se_columns 4
set se_rows 3
foreach inst $se_buffers {
  lassign [$inst getLocation] x y
  set column [expr {min($se_columns - 1, int(($x - [$se_die xMin]) * $se_columns / double([$se_die dx])))}]
  set row [expr {min($se_rows - 1, int(($y - [$se_die yMin]) * $se_rows / double([$se_die dy])))}]
  dict lappend se_regions ${column}_$row [list [expr {$x / $se_micron}] [expr {$y / $se_micron}] $inst A]
}
set se_branches 0
dict for {key pins} $se_regions {
  set pins [lsort -real -index 1 $pins]
  set parts [expr {int(ceil([llength $pins] / 24.0))}]
  for {set part 0} {$part < $parts} {incr part} {
    set group [lrange $pins [expr {$part * [llength $pins] / $parts}] \
      [expr {($part + 1) * [llength $pins] / $parts - 1}]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$se_net getName] \
      -load_pins [lmap pin $group {se_pin_name $pin}] -location [se_centre $group] \
      -buffer_name scan_enable_branch -net_name scan_enable_branch_net
    incr se_branches
  }
}
utl::info FLW 976 "scan enable: [llength $se_old] buffers removed, [llength $se_buffers] leaf buffers under\
 $se_branches branch buffers"

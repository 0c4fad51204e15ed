# Straight feed for evt_out_ready
#
# In run quad_07_route2 the router took evt_out_ready from the north edge to the output
# queue through the channel between banks 0 and 1 and back, about 180 um of wire for a
# 100 um drop, and the queue's gate enables missed setup by up to 48 ps. The repeaters
# on the feed are moved onto a straight line down the channel below the port, evenly
# spaced between the first one and the last, which stays beside its loads. The caller
# legalizes. Used by the ECO, after the repair at global routing has added the repeaters.

proc straighten_feed {} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set port [$block findBTerm evt_out_ready]
  lassign [$port getFirstPinLocation] found port_x port_y
  set repeaters {}
  set net [$port getNet]
  while 1 {
    set loads [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    lappend repeaters $inst
    set net [[$inst findITerm Y] getNet]
  }
  set channel_left 0
  set channel_right [[$block getDieArea] xMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $port_x} {
      set channel_left [expr {max($channel_left, [$box xMax])}]
    } elseif {[$box xMin] >= $port_x} {
      set channel_right [expr {min($channel_right, [$box xMin])}]
    }
  }
  if {[llength $repeaters] < 3} {
    utl::info FLW 930 "evt_out_ready feed: [llength $repeaters] repeaters, none moved"
    return 0
  }
  set widest [tcl::mathfunc::max {*}[lmap inst $repeaters {[$inst getMaster] getWidth}]]
  set feed_x [expr {max($channel_left + round(2 * $micron), min($channel_right - round(2 * $micron) - $widest, $port_x))}]
  set top [lindex [[lindex $repeaters 0] getLocation] 1]
  set bottom [lindex [[lindex $repeaters end] getLocation] 1]
  set steps [expr {[llength $repeaters] - 1}]
  for {set index 0} {$index < $steps} {incr index} {
    set y [expr {round($top + ($bottom - $top) * double($index) / $steps)}]
    [lindex $repeaters $index] setLocation $feed_x $y
  }
  utl::info FLW 930 [format "evt_out_ready feed: %d repeaters, moved to x = %.2f um" \
    [llength $repeaters] [expr {$feed_x / $micron}]]
  return [expr {[llength $repeaters] - 1}]
}

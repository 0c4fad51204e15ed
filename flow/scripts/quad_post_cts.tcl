# After the clock tree: branch balance, bank taps, then repair against the built tree

set block [ord::get_db_block]
set ::micron [expr {double([$block getDbUnitsPerMicron])}]
estimate_parasitics -placement

proc inputs_on {net} {
  get_pins -quiet -of_objects $net -filter "direction == input"
}

proc driver_on {net} {
  get_pins -quiet -of_objects $net -filter "direction == output"
}

proc is_gate {cell} {
  string match ICG* [get_property $cell ref_name]
}

proc is_buffer {cell} {
  string match BUF* [get_property $cell ref_name]
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# Registers and clock gates below a load pin of the tree
proc below {pin} {
  set key [get_full_name $pin]
  if {[info exists ::below_cache($key)]} {
    return $::below_cache($key)
  }
  set cell [get_cells -of_objects $pin]
  set registers {}
  set gates 0
  if {[is_gate $cell] || [is_buffer $cell]} {
    set gates [is_gate $cell]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach load [inputs_on [get_nets -of_objects $output]] {
      lassign [below $load] more count
      lappend registers {*}$more
      incr gates $count
    }
  } elseif {[get_property $pin is_clock] && ![string match fakeram* [get_property $cell ref_name]]} {
    set registers [list $pin]
  }
  set ::below_cache($key) [list $registers $gates]
  return $::below_cache($key)
}

proc spread {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}

# Branches: each clock gate with everything below it, and each subtree without
# a gate whose registers lie within the tolerance. Registers hanging straight
# on a net that also feeds other branches form a branch of their own. Each
# branch is {net, entry pins on it, registers}.
proc clock_branches {net} {
  set branches {}
  set direct {}
  foreach pin [inputs_on $net] {
    set cell [get_cells -of_objects $pin]
    lassign [below $pin] registers gates
    if {[is_gate $cell]} {
      if {[llength $registers]} {
        lappend branches [list $net [list $pin] $registers]
      }
    } elseif {[is_buffer $cell]} {
      if {$gates == 0 && [llength $registers] && [spread $registers] <= 2 * $::balance_tolerance} {
        lappend branches [list $net [list $pin] $registers]
      } else {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        lappend branches {*}[clock_branches [get_nets -of_objects $output]]
      }
    } elseif {[llength $registers]} {
      lappend direct $pin
    }
  }
  if {[llength $direct]} {
    lappend branches [list $net $direct $direct]
  }
  return $branches
}

proc branch_arrival {branch} {
  mean [lmap pin [lindex $branch 2] {get_property $pin arrival_max_rise}]
}

proc tree_branches {} {
  array unset ::below_cache
  set root [[[ord::get_db_block] findBTerm clk] getNet]
  clock_branches [get_nets [$root getName]]
}

# A single-fanout buffer right above a late branch adds delay to that branch
# alone, so it can go
proc removable_buffer {net} {
  set driver [driver_on $net]
  if {$driver eq "" || [llength [inputs_on $net]] != 1} {
    return ""
  }
  set cell [get_cells -of_objects $driver]
  if {![is_buffer $cell]} {
    return ""
  }
  return [get_full_name $cell]
}

proc pad_branch {net pins count cell} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]] getBBox]
  set location [list [expr {[$box xMin] / $::micron}] [expr {[$box yMin] / $::micron}]]
  set names [lmap pin $pins {get_full_name $pin}]
  for {set step 0} {$step < $count} {incr step} {
    set where {}
    if {[llength $pins] > 1} {
      set where [list -net [[sta::sta_to_db_net $net] getName]]
    }
    insert_buffer -buffer_cell $cell {*}$where -load_pins $names -location $location \
      -buffer_name clock_pad -net_name clock_pad_net
    set net [get_nets -of_objects [lindex $pins 0]]
    [sta::sta_to_db_net $net] setSigType CLOCK
  }
}

# Leaf buffers
# The builder sometimes leaves a leaf buffer in another bank channel, 30 to 45
# um from its registers. Routed around the banks, such a net reached 240 ps of
# slew at the registers. Moved all the way to its loads, a leaf buffer left a
# long wire from its driver instead, which put 223.6 ps ahead of one leaf at FF
# (run quad_15_scan_order). Each leaf buffer more than 10 um from the centre of
# its loads goes halfway between that centre and its driver, and detailed
# placement settles it later.
set moved 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [$master isBlock]} {
      set leaf 0
    }
    lappend loads $iterm
  }
  if {!$leaf || ![llength $loads]} {
    continue
  }
  set x [mean [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]]
  set y [mean [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]]
  lassign [$inst getLocation] bx by
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] dx dy
    set x [expr {($x + $dx) / 2.0}]
    set y [expr {($y + $dy) / 2.0}]
  }
  if {(abs($x - $bx) + abs($y - $by)) / $::micron > 10} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    incr moved
  }
}
utl::info FLW 917 "moved $moved leaf buffers towards their registers"
estimate_parasitics -placement

# Branch balance
# The builder balances the gated branches against the free ones only coarsely
# (about 120 ps apart at the slow corner). Late branches first lose any
# single-fanout delay buffer that the builder put right above them. Every
# branch that is still early then gets padding buffers ahead of its entry,
# towards a target that leaves the latest branch at most the tolerance late
# (between the 80th and 95th percentile of the register arrivals).
set ::balance_tolerance 12.0
set pad_buffer BUFx4_ASAP7_75t_L
set pad_step 25.0
set target ""
for {set pass 0} {$pass < 6} {incr pass} {
  set branches [tree_branches]
  set registers [lsort -real [lmap pin [concat {*}[lmap branch $branches {lindex $branch 2}]] {
    get_property $pin arrival_max_rise
  }]]
  if {$pass < 2} {
    set limit [lindex $registers [expr {[llength $registers] / 2}]]
  } elseif {$target eq ""} {
    set latest [tcl::mathfunc::max {*}[lmap branch $branches {branch_arrival $branch}]]
    set target [expr {min($latest - $::balance_tolerance, [lindex $registers [expr {int(0.95 * [llength $registers])}]])}]
    set target [expr {max($target, [lindex $registers [expr {int(0.8 * [llength $registers])}]])}]
    set limit $target
  }
  utl::info FLW 911 [format "balance pass %d: %d branches, registers from %.1f to %.1f ps" \
    $pass [llength $branches] [lindex $registers 0] [lindex $registers end]]

  set late {}
  foreach branch $branches {
    lassign $branch net pins
    set arrival [branch_arrival $branch]
    if {$arrival > $limit + $::balance_tolerance && $arrival - $pad_step > $limit - $::balance_tolerance
        && [llength $pins] == 1} {
      set buffer [removable_buffer $net]
      if {$buffer ne ""} {
        lappend late $buffer
      }
    }
  }
  if {[llength $late]} {
    remove_buffers {*}$late
    estimate_parasitics -placement
    set branches [tree_branches]
  }

  set padded {}
  if {$target ne ""} {
    foreach branch $branches {
      set arrival [branch_arrival $branch]
      if {$arrival < $target - $::balance_tolerance} {
        set count [expr {min(3, max(1, round(($target - $arrival) / $pad_step)))}]
        pad_branch {*}[lrange $branch 0 1] $count $pad_buffer
        lappend padded [list $branch $arrival $count]
      }
    }
    estimate_parasitics -placement
  }

  # Pad delay as this round achieved it
  set steps [lmap item $padded {
    lassign $item branch arrival count
    expr {([branch_arrival $branch] - $arrival) / $count}
  }]
  if {[llength $steps]} {
    set pad_step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
  }
  utl::info FLW 912 [format "balance pass %d: removed %d delay buffers, padded %d branches, %.1f ps a pad" \
    $pass [llength $late] [llength $padded] $pad_step]
  if {$pass > 2 && [llength $late] + [llength $padded] == 0} {
    break
  }
}
foreach branch [tree_branches] {
  set arrival [branch_arrival $branch]
  if {abs($arrival - $target) > $::balance_tolerance} {
    lassign $branch net pins registers
    utl::info FLW 913 [format "branch at %s, %d registers, %.1f ps from the target" \
      [get_full_name [lindex $pins 0]] [llength $registers] [expr {$arrival - $target}]]
  }
}

# Bank clock taps
# A bank's inputs need 50 ps of hold at every corner, and the slice registers
# that drive them give about 25 ps of clock to output at the fast corner. Each
# bank is therefore clocked by its own buffer, hung on the free part of the
# tree above its slice registers where it leads them by about 50 ps at the fast
# corner. The buffer stands at the bank's clock pin. Up to four nets are tried,
# and the closest kept.
set bank_lead 50.0
set tap_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]

# Nets of the tree above a register's clock pin and above its gate, if any
proc nets_above {pin} {
  set nets {}
  while 1 {
    set net [get_nets -of_objects $pin]
    set driver [driver_on $net]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {[is_gate $cell]} {
      set nets {}
      set pin [get_pins -of_objects $cell -filter "name == CLK"]
    } elseif {[is_buffer $cell]} {
      lappend nets $net
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    } else {
      break
    }
  }
  return $nets
}

proc bank_arrival {net} {
  set pin [get_pins -of_objects [get_nets $net] -filter "direction == input"]
  get_property $pin arrival_min_rise
}

set taps {}
foreach {bank_pin old_net} $::bank_clock_pins {
  set bank_name [[$bank_pin getInst] getName]
  set bank [get_cells [string map {\\ {}} $bank_name]]
  set launch {}
  foreach start [get_fanin -to [get_pins -of_objects $bank -filter "direction == input"] -startpoints_only -flat] {
    set clock [get_pins -quiet -of_objects [get_cells -quiet -of_objects $start] -filter "is_clock"]
    if {$clock ne ""} {
      lappend launch [list [get_property $clock arrival_min_rise] $clock]
    }
  }
  set launch_mean [mean [lmap item $launch {lindex $item 0}]]
  set wanted [expr {$launch_mean - $bank_lead}]
  set typical [lindex [lsort -real -index 0 [lmap item $launch {
    list [expr {abs([lindex $item 0] - $launch_mean)}] [lindex $item 1]
  }]] 0 1]

  set index [llength $taps]
  set net [odb::dbNet_create $block "bank_clock_$index"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $tap_master "bank_clock_tap_$index"]
  [$buffer findITerm Y] connect $net
  $bank_pin connect $net
  set input [$buffer findITerm A]

  # The buffer and its wire add about 12 ps at the fast corner to start with,
  # then what the last try measured
  set candidates [lmap tree_net [nets_above $typical] {
    list [get_property [driver_on $tree_net] arrival_min_rise] $tree_net
  }]
  lassign [$bank_pin getAvgXY] found x y
  set x [expr {$x / $::micron}]
  set y [expr {$y / $::micron}]
  set added 12.0
  set best ""
  set tried {}
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set choice [lindex [lsort -real -index 0 [lmap candidate $candidates {
      lassign $candidate net_arrival tree_net
      if {$tree_net in $tried} continue
      list [expr {abs($net_arrival + $added - $wanted)}] $tree_net $net_arrival
    }]] 0]
    if {$choice eq ""} {
      break
    }
    lassign $choice score tree_net net_arrival
    lappend tried $tree_net
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [sta::sta_to_db_net $tree_net]
    $buffer setLocation [expr {round($x * $::micron)}] [expr {round($y * $::micron)}]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set arrival [bank_arrival [$net getName]]
    set added [expr {$arrival - $net_arrival}]
    if {$best eq "" || abs($arrival - $wanted) < abs([lindex $best 0] - $wanted)} {
      set best [list $arrival $tree_net $x $y]
    }
  }
  lassign $best arrival tree_net x y
  $input disconnect
  $input connect [sta::sta_to_db_net $tree_net]
  $buffer setLocation [expr {round($x * $::micron)}] [expr {round($y * $::micron)}]
  lappend taps [expr {$launch_mean - $arrival}]
  utl::info FLW 914 [format "%s tapped on %s, %.1f ps ahead of its %d slice registers at the fast corner" \
    $bank_name [get_full_name $tree_net] [expr {$launch_mean - $arrival}] [llength $launch]]
}
estimate_parasitics -placement

# Scan chains against the built tree
source [file join [file dirname [info script]] scan_order.tcl]
order_scan_chains 4
estimate_parasitics -placement

# Constraints against the built tree
# Port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(QUAD_FLOW_SDC)

# Repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing_helper
detailed_placement
check_placement -verbose
source [file join [file dirname [info script]] supply_connect.tcl]

# Figures of the stage
set added [lmap inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  get_full_name [get_cells [string map {\\ {}} [$inst getName]]]
}]
set bank_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] \
  -filter "direction == input && name != clk"]
set bank_cone [lmap cell [get_fanin -to $bank_inputs -only_cells -flat] {get_full_name $cell}]
set on_banks [llength [lmap name $added {if {$name ni $bank_cone} continue; set name}]]
utl::info FLW 915 "timing repair added [llength $added] cells, $on_banks of them on bank inputs"

set arrivals [lsort -real [lmap pin [concat {*}[lmap branch [tree_branches] {lindex $branch 2}]] {
  get_property $pin arrival_max_rise
}]]
utl::info FLW 916 [format "register clock arrival at the slow corner: %.1f to %.1f ps, mean %.1f ps" \
  [lindex $arrivals 0] [lindex $arrivals end] [mean $arrivals]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

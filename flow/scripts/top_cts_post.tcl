# Quadrant trunk, SRAM clocks and clock balance after the register tree
set top_scripts [file dirname [info script]]
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# The pin that each clock port drives after the tree. The builder roots the clock gates
# and the registers apart, so where the port drives both, a common root buffer goes in.
proc tree_root { port } {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  if { [llength $loads] == 1 } {
    return [lindex $loads 0]
  }
  set x [to_um [expr { $sum_x / [llength $loads] }]]
  set y [to_um [expr { $sum_y / [llength $loads] }]]
  set pins [lmap iterm $loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net [$net getName] -load_pins $pins \
    -location [list $x $y] -buffer_name ${port}_root
  set root [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
  return [$root findITerm A]
}

source [file join $top_scripts top_geometry.tcl]
set register_root [tree_root clk]
set axi_root [tree_root axi_aclk]

source [file join $top_scripts top_clock_trunk.tcl]

# SRAM clocks
# Each SRAM joins the ungated clk leaf net whose buffer stands nearest its clock pin.
proc reaches_clk_ungated { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr { [[lindex [$net getBTerms] 0] getName] eq "clk" }]
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if { $net eq "NULL" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" && ![dict exists $leaves $net] && [reaches_clk_ungated $net] } {
    dict set leaves $net [$driver getInst]
  }
}

proc nearest_leaf { leaves box } {
  set best ""
  dict for { net driver } $leaves {
    lassign [$driver getLocation] x y
    set distance [expr { abs($x - [$box xMin]) + abs($y - [$box yMin]) }]
    if { $best eq "" || $distance < [lindex $best 1] } {
      set best [list $net $distance]
    }
  }
  return $best
}

foreach entry $::top_detached_clocks {
  lassign $entry name old_net
  set inst [$block findInst $name]
  if { ![string match fakeram_* [[$inst getMaster] getName]] } {
    continue
  }
  if { $old_net ne "clk" } {
    utl::error FLW 933 "$name was clocked by $old_net, not by the clk port"
  }
  set pin [$inst findITerm clk]
  lassign [nearest_leaf $leaves [$pin getBBox]] net distance
  $pin connect $net
  utl::info FLW 934 "$name clocked from [$net getName], [to_um $distance] um away"
}

# Spare flops
# Each joins its nearest leaf, through a chain of BUFx12f, one every 60 um, where the leaf
# stands further away. repair_clock_nets alone left 56 spare clock pins over the 60 ps
# clock slew limit at TT, up to 259 ps (run top_11_signoff).
foreach name $::top_detached_spares {
  set pin [[$block findInst $name] findITerm CLK]
  $pin connect [lindex [nearest_leaf $leaves [$pin getBBox]] 0]
}
source [file join $top_scripts top_spare_clocks.tcl]
chain_spare_clocks BUFx12f_ASAP7_75t_L 60.0
utl::info FLW 940 "[llength $::top_detached_spares] spare flops on their nearest clk leaves"
estimate_parasitics -placement

# Clock balance
# The top's registers must meet the quadrants' mean flop arrival, which is the trunk's
# arrival at a quadrant pin plus the quadrant's own mean insertion, which its view flow writes.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

source [file join $top_scripts top_clock_balance.tcl]
set ::balance_update { estimate_parasitics -placement }

# Late leaves
# The builder brings a far group of registers (the tick unit in the south strip) about
# 80 ps after the mean, through the long-wire buffers above its leaves. Such a group can't
# be made earlier, so every other branch that leaves its path from the root gets the
# group's lateness as delay, and the balance below then takes it back at the root.
proc leaf_offsets {} {
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set sum 0.0
  set count 0
  set nets [dict create]
  dict for { pin corners } $arrivals {
    if { [string match spare_* [get_full_name $pin]] } {
      continue
    }
    set time [sta::time_sta_ui [dict get $corners slow]]
    set sum [expr { $sum + $time }]
    incr count
    dict lappend nets [[sta::sta_to_db_pin $pin] getNet] $time
  }
  set mean [expr { $sum / $count }]
  return [dict map { net times } $nets { expr { [tcl::mathop::+ {*}$times] / [llength $times] - $mean } }]
}

set late_nets {}
set lateness 0.0
dict for { net offset } [leaf_offsets] {
  if { $offset > 30.0 } {
    lappend late_nets $net
    set lateness [expr { max($lateness, $offset) }]
  }
}
set path_insts [dict create]
foreach net $late_nets {
  set driver [$net getFirstOutput]
  while { $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    dict set path_insts [[$driver getInst] getName] 1
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
}
set branches {}
foreach name [dict keys $path_insts] {
  set net [[[$block findInst $name] findITerm Y] getNet]
  if { $net in $late_nets } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![dict exists $path_insts [[$iterm getInst] getName]] } {
      lappend branches $iterm
    }
  }
}
# A BUFx4 delay stage adds about 23 ps at the slow corner
set stages [expr { round($lateness / 23.0) }]
foreach branch $branches {
  for { set index 0 } { $index < $stages } { incr index } {
    add_delay_buffer $branch late_$index
  }
}
estimate_parasitics -placement
utl::info FLW 942 [format "%d late leaves, %.1f ps late, %d other branches delayed by %d buffers" \
  [llength $late_nets] $lateness [llength $branches] $stages]

set register_delays [delay_ahead_of $register_root $::register_gap]
set trunk_delays [delay_ahead_of [[$block findInst clk_trunk_root] findITerm A] $::trunk_gap]
set axi_delays [delay_ahead_of $axi_root $::axi_gap]
report_clock_balance
utl::info FLW 937 "delay buffers: $register_delays ahead of the register tree, $trunk_delays ahead of\
  the trunk, $axi_delays ahead of axi_aclk"

# Timing repair against the constraints of the built tree
# SDC_FILE is gone by this step, so the path comes under a name of our own.
read_sdc $::env(TOP_FUNC_SDC)
source [file join $top_scripts top_test_paths.tcl]
repair_design_helper
repair_timing_helper -setup

# Hold repair can stop at its buffer limit (RSZ-0060). The flow then goes on with the
# buffers it has, and the remaining misses show in the report below.
if { [catch { repair_timing_helper -hold } message] } {
  utl::warn FLW 941 "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
source [file join $top_scripts supply_connect.tcl]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

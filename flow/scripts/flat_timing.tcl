# Flat timing of aff_top with the routed quadrant netlist in u_quad0 to u_quad3, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set failures 0

proc verdict { passed text } {
  upvar failures failures
  if { !$passed } {
    incr failures
  }
  puts "[expr { $passed ? "PASS" : "FAIL" }] $text"
}

# Libraries of the corner
foreach path $::env(FLAT_LIBERTY) {
  read_liberty $path
}

# Both levels' netlists, the quadrant as a module rather than its Liberty view
read_verilog $::env(FLAT_QUAD_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design aff_top

# Parasitics
# Without a top SPEF the top's wires count as zero, which is only good enough to try the script.
if { $::env(FLAT_TOP_SPEF) ne "" } {
  read_spef $::env(FLAT_TOP_SPEF)
} else {
  puts "note: no top SPEF, top wires are not annotated"
}
set quads {}
foreach cell [get_cells -filter "ref_name == aff_quad" *] {
  lappend quads [get_full_name $cell]
}
set quads [lsort $quads]
foreach quad $quads {
  read_spef -path $quad $::env(FLAT_QUAD_SPEF)
}

report_parasitic_annotation

# Port budgets as the top's sign-off reads them
# The SDC counts each port budget from the register nearest the mean clock arrival at the
# registers (at_mean_arrival of the sign-off package, /opt/signoff/sdc.tcl). The top's sign-off
# times each quadrant and each memory as a macro, whose clock pins and flops are not registers of
# the top, so there the mean and the reference register are taken over the top's own registers.
# Read as netlists here, the quadrants' flops and the memories' clock pins would join the mean and
# move the reference register, and with it every port budget. So each time the SDC sources the
# package, its register list is narrowed to the top's own registers. That the quadrants' flops are
# balanced to the same mean is the separate arrival check below. If the package no longer has the
# procedure that is narrowed, reading the SDC stops with an error and the check fails.
proc narrow_to_top_registers { command code result op } {
  if { [file normalize [lindex $command end]] ne "/opt/signoff/sdc.tcl" } {
    return
  }
  if { [info procs ::clock_arrival::latencies] eq "" } {
    error "flat timing: /opt/signoff/sdc.tcl has no ::clock_arrival::latencies to narrow to the top's registers"
  }
  if { [info procs ::clock_arrival::latencies_all_levels] ne "" } {
    rename ::clock_arrival::latencies_all_levels {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::latencies_all_levels
  proc ::clock_arrival::latencies { { skip {} } } {
    set found {}
    dict for { clock pins } [latencies_all_levels $skip] {
      dict for { pin corners } $pins {
        if { [lindex [split [sta::get_full_name $pin] /] 0] ni $::quads
             && ![string match fakeram_* [get_property [$pin instance] ref_name]] } {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}
trace add execution source leave narrow_to_top_registers

# Constraints as sign-off reads them, with clocks through the built trees
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
trace remove execution source leave narrow_to_top_registers
if { [info procs ::clock_arrival::latencies_all_levels] eq "" } {
  error "flat timing: the SDC did not source /opt/signoff/sdc.tcl, so its port budgets were not narrowed to the top's registers"
}
foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock pin
  if { [lindex [split $pin /] 0] in $quads } {
    verdict 0 "port budgets of $clock count from a quadrant's flop, $pin"
  } else {
    puts "note: port budgets of $clock count from $pin"
  }
}

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1

# Worst paths across each quadrant's boundary
foreach quad $quads {
  puts "boundary of $quad"
  report_checks -through [get_pins $quad/*] -path_delay min_max -format end -digits 1
}

# Slack of the whole design
foreach { check side } { setup max hold min } {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  verdict [expr { $worst >= 0 }] [format "%s %s %s: WNS %.1f ps, TNS %.1f ps" $check $mode $corner $worst $total]
}

# Clock arrival across the levels
# Each level counts its port budgets from the mean arrival at its own registers, so the top's registers
# must be balanced to the mean arrival at the quadrants' flops. We allow 30 ps, the setup uncertainty of
# clk, since a larger offset moves every crossing budget by more than the clock already allows for.
set arrival_limit 30.0

proc arrival_summary { pins } {
  set count 0
  set sum 0.0
  set early ""
  set late ""
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if { ![regexp {^(DFF|SDF)} [get_property $cell ref_name]] } {
      continue
    }
    set low [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    set early [expr { $early eq "" ? $low : min($early, $low) }]
    set late [expr { $late eq "" ? $high : max($late, $high) }]
    set sum [expr { $sum + ($low + $high) / 2 }]
    incr count
  }
  if { $count == 0 } {
    return {}
  }
  return [list $count $early $late [expr { $sum / $count }]]
}

if { $mode eq "func" } {
  set members {}
  foreach clock { clk axi_aclk } {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set quad [lindex [split [get_full_name $pin] /] 0]
      dict lappend members [expr { $quad in $quads ? $quad : "top $clock" }] $pin
    }
  }
  set groups {}
  foreach group [concat {"top clk" "top axi_aclk"} $quads] {
    dict set groups $group [expr { [dict exists $members $group] ? [arrival_summary [dict get $members $group]] : {} }]
  }

  # A quadrant's own insertion delay counts from its clk pin. OpenSTA gives a hierarchical pin no
  # arrival, so the pin's time is taken at the first cells inside.
  puts "clock arrival at flops, $mode $corner (ps)"
  puts [format "%-14s %7s %8s %8s %8s %8s %9s" group flops earliest latest mean "at pin" insertion]
  dict for { group summary } $groups {
    if { $summary eq {} } {
      puts [format "%-14s %7s" $group none]
    } elseif { $group in $quads } {
      set inside {}
      foreach pin [get_pins -of_objects [get_nets $group/clk]] {
        if { [get_property $pin direction] eq "input" && [string match $group/* [get_full_name $pin]] } {
          lappend inside [expr { ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 }]
        }
      }
      set arrival [expr { [tcl::mathop::+ {*}$inside] / [llength $inside] }]
      puts [format "%-14s %7d %8.1f %8.1f %8.1f %8.1f %9.1f" $group {*}$summary $arrival \
        [expr { [lindex $summary 3] - $arrival }]]
    } else {
      puts [format "%-14s %7d %8.1f %8.1f %8.1f" $group {*}$summary]
    }
  }

  set top [dict get $groups "top clk"]
  foreach quad $quads {
    set summary [dict get $groups $quad]
    if { $top eq {} || $summary eq {} } {
      verdict 0 "$quad flops against the top's clk registers: no flops found"
      continue
    }
    set offset [expr { [lindex $summary 3] - [lindex $top 3] }]
    verdict [expr { abs($offset) <= $arrival_limit }] \
      [format "%s flops against the top's clk registers, %s: mean %+.1f ps (limit %.0f)" \
        $quad $corner $offset $arrival_limit]
  }
}

puts "flat timing $mode $corner: [expr { $failures ? "$failures failed" : "passed" }]"
exit [expr { $failures ? 1 : 0 }]

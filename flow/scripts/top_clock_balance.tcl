# Balance of the top's registers against the quadrants' flops, shared by the tree hook and the ECO

# Mean insertion from the quadrant pin to its flops, as the quadrant's view flow writes it
# beside each Liberty view. Views without it (those of an unrouted quadrant) give only the
# earliest and latest insertion, whose middle is used instead.
proc quadrant_insertion { liberty } {
  set sidecar [file rootname $liberty].insertion
  if { [file exists $sidecar] } {
    set stream [open $sidecar]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    set value [lindex $lines end]
    if { ![string is double -strict $value] } {
      utl::error FLW 955 "$sidecar holds no insertion: $value"
    }
    return $value
  }
  set stream [open $liberty]
  set text [read $stream]
  close $stream
  foreach side { min max } {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $side]
    if { ![regexp $pattern $text -> value] } {
      utl::error FLW 935 "$liberty has no ${side}_clock_tree_path on its clock pin"
    }
    set $side $value
  }
  utl::warn FLW 956 "$sidecar is missing, the middle of the view's insertion is used"
  return [expr { ($min + $max) / 2.0 }]
}

# Middle of the earliest and latest arrival at each quadrant pin, as for a register.
# Timing is brought up to date by measuring the registers first.
proc quadrant_arrival { corner } {
  mean_clock_arrival clk $corner
  set sum 0.0
  set quads [get_cells -filter "ref_name == aff_quad" *]
  foreach quad $quads {
    set vertex [lindex [[get_pins [get_full_name $quad]/clk] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    set sum [expr { $sum + [sta::time_sta_ui [dict get $times clk $corner]] }]
  }
  return [expr { $sum / [llength $quads] }]
}

proc quadrant_flops { corner } {
  return [expr { [quadrant_arrival $corner] + [dict get $::top_insertion $corner] }]
}

proc add_delay_buffer { root name } {
  set inst [$root getInst]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$root getNet] getName] \
    -load_pins [get_pins [$inst getName]/[[$root getMTerm] getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name [$inst getName]_delay_$name
}

# A delay buffer comes out again by joining its output net's pins to its input net
proc remove_delay_buffer { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Buffers go ahead of a root pin until the gap that the script measures is below half
# of one buffer's delay, taken as at least 20 ps. The first buffer gives that delay, and
# the rest go in together. A round that leaves a larger gap than before is taken out
# again. ::balance_update brings the parasitics up to date after each round (placement
# estimates in the tree hook, nothing on a routed database).
proc delay_ahead_of { root gap_script { tag "" } } {
  set gap [uplevel #0 $gap_script]
  set added 0
  set step 0.0
  while { $gap > max($step, 20.0) / 2 } {
    if { $step == 0.0 } {
      set count 1
    } else {
      set count [expr { max(1, int(0.8 * $gap / $step)) }]
    }
    set round {}
    for { set index 0 } { $index < $count } { incr index } {
      add_delay_buffer $root $tag$added
      lappend round [[[$root getNet] getFirstOutput] getInst]
      incr added
    }
    uplevel #0 $::balance_update
    set next [uplevel #0 $gap_script]
    utl::info FLW 938 [format "%d delay buffers ahead of %s, gap %.1f ps" $added \
      [[$root getInst] getName] $next]
    if { abs($next) > abs($gap) } {
      foreach inst $round {
        remove_delay_buffer $inst
      }
      set added [expr { $added - $count }]
      uplevel #0 $::balance_update
      utl::info FLW 959 [format "%d taken out again, gap %.1f ps" $count [uplevel #0 $gap_script]]
      break
    }
    if { $next >= $gap } {
      break
    }
    set step [expr { ($gap - $next) / $count }]
    set gap $next
  }
  return $added
}

set ::top_insertion [dict create slow [quadrant_insertion $::env(TOP_QUAD_LIB_SLOW)] \
  fast [quadrant_insertion $::env(TOP_QUAD_LIB_FAST)]]
set ::register_gap { expr { [quadrant_flops slow] - [mean_clock_arrival clk slow] } }
set ::trunk_gap { expr { [mean_clock_arrival clk slow] - [quadrant_flops slow] } }
set ::axi_gap { expr { [mean_clock_arrival clk slow] - [mean_clock_arrival axi_aclk slow] } }

proc report_clock_balance {} {
  foreach corner { slow fast } {
    utl::info FLW 936 [format "%s: quadrant pins %.1f ps, quadrant flops %.1f ps, registers %.1f ps (clk),\
      %.1f ps (axi_aclk)" $corner [quadrant_arrival $corner] [quadrant_flops $corner] \
      [mean_clock_arrival clk $corner] [mean_clock_arrival axi_aclk $corner]]
  }
}

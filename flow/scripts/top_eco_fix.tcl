# Last fixes on the routed top, whose changed nets alone are routed again
#
# The second round's repair times the nets that it adds without wire, so their routed
# wires can leave a few pins over the slew limits, and its reroute moves hold by a few ps
# (run top_25_make_signoff: two data pins at 344 ps behind a BUFx2 that drives 150 um,
# five spare clock pins at up to 75 ps at TT, hold -6.8 ps at one tick input). This round
# mends only those, on the extraction of the second round's routed database, and the
# router then routes the nets that it changed while every other wire stays.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
set scripts [file dirname [file normalize [info script]]]
source $scripts/eco_common.tcl

set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $::env(TOP_ECO_SRAM_LIBS) \
  $::env(TOP_ECO_QUAD_LIB_TYPICAL)]
set ::env(CORNERS) "slow fast typical"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_PREFIX)_$corner.spef
}
unset -nocomplain ::env(AFF_FLOW)
set ::clock_tree_built 1
source $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
eco_report_stage "before the fixes"

remove_fillers
set cells_before [eco_cell_places]
set nets_before [eco_net_signatures]
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Late branches of the register tree at FF, before the clock pins' chains, so that a leaf
# that the chains split hangs on the new branch buffer with its other half
source $scripts/top_clock_sinks.tcl
source $scripts/top_late_branches.tcl
late_branches $::env(TOP_ECO_FIX_LATE_BRANCH) 40.0 BUFx24_ASAP7_75t_SL

# Clock pins over the limit
# A buffer beside far pins leaves a leaf's long wire in place: an SRAM 101 um from its leaf
# kept five spare flops on the same leaf at up to 75 ps at TT (run top_25_make_signoff). On
# each clock net with a pin over the limit, the loads more than 40 um from the driver hang
# on a chain of buffers along the free way, the first 2 um from the driver and then one
# every 50 um.
source $scripts/top_spare_clocks.tcl
set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set grid [spare_grid [expr {round(4.0 * $micron)}]]
set slow_nets {}
foreach pin [all_registers -clock_pins] {
  if {[typical_slew $pin] > 55.0} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[lsearch -exact $slow_nets $net] < 0} {
      lappend slow_nets $net
    }
  }
}
set chained 0
foreach net $slow_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= 40.0 * $micron} continue
    lappend far $iterm
    incr sum_x $pin_x
    incr sum_y $pin_y
  }
  if {[llength $far] == 0} continue
  set end_x [expr {$sum_x / [llength $far]}]
  set end_y [expr {$sum_y / [llength $far]}]
  set way [spare_way $grid $driver_x $driver_y $end_x $end_y]
  if {[llength $way] == 0} continue
  set way [concat [list [list $driver_x $driver_y]] $way [list [list $end_x $end_y]]]

  # Places along the way from the driver, farthest first
  set places {}
  set wanted [expr {2.0 * $micron}]
  set length 0.0
  for {set index 1} {$index < [llength $way]} {incr index} {
    lassign [lindex $way [expr {$index - 1}]] ax ay
    lassign [lindex $way $index] bx by
    set segment [expr {abs($bx - $ax) + abs($by - $ay)}]
    while {$wanted <= $length + $segment} {
      set t [expr {$segment > 0 ? ($wanted - $length) / $segment : 0.0}]
      set places [linsert $places 0 [list [expr {$ax + $t * ($bx - $ax)}] [expr {$ay + $t * ($by - $ay)}]]]
      set wanted [expr {$wanted + 50.0 * $micron}]
    }
    set length [expr {$length + $segment}]
  }
  set loads [lmap iterm $far {get_full_name [iterm_pin $iterm]}]
  set name [$net getName]
  foreach place $places {
    lassign $place x y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $name -load_pins $loads \
      -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
      -buffer_name clock_far -net_name clock_far_net
    set new_net [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]]
    $new_net setSigType CLOCK
    set loads [list [get_full_name [get_pins [[[$new_net getFirstOutput] getInst] getName]/A]]]
    incr chained
  }
}
utl::info FLW 928 "[llength $slow_nets] clock nets with pins over 55 ps at TT: $chained buffers to far loads"
repair_clock_sinks 55.0 20.0 BUFx12f_ASAP7_75t_L

# Setup that B0 needs on the quadrants' cfg_enable
# The B0 quadrant's view asks up to 60.8 ps more setup at cfg_enable than the A0 view at SS
# (views of run top_30_make_signoff), and B0 can change no cell here: the top's B0 missed
# setup by 26.3 ps from u_registers/cfg_enable into u_quad1/cfg_enable, whose A0 slack was
# about 34 ps. The cells of the worst path into each quadrant's cfg_enable, from the
# endpoint back, get the fastest flavour until the A0 slack reaches the margin, and a swap
# that leaves a path through its cell under the hold margin goes back. Flops and clock
# gates keep their flavour.
proc faster_flavour_of { master } {
  if { ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master all base flavour] } {
    return ""
  }
  if { [get_lib_cells -quiet */${base}_ASAP7_75t_SL] eq "" } {
    return ""
  }
  return ${base}_ASAP7_75t_SL
}
set b0_swaps 0
foreach endpoint [get_pins u_quad*/cfg_enable] {
  set path [find_timing_paths -path_delay max -to $endpoint]
  set start [get_property $path slack]
  set slack $start
  set cells {}
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] ne "output" } continue
    set cell [get_cells -of_objects $pin]
    if { [regexp {^(SDF|DFF|ICG)} [get_property $cell ref_name]] } continue
    if { [lsearch -exact $cells [get_full_name $cell]] < 0 } {
      lappend cells [get_full_name $cell]
    }
  }
  foreach cell_name $cells {
    if { $slack >= $::env(TOP_ECO_FIX_B0_MARGIN) } break
    set cell [get_cells $cell_name]
    set master [get_property $cell ref_name]
    set faster [faster_flavour_of $master]
    if { $faster eq "" } continue
    replace_cell $cell $faster
    set hold [find_timing_paths -path_delay min -through [get_pins -of_objects $cell -filter "direction == output"]]
    if { $hold ne "" && [get_property $hold slack] < $::env(TOP_ECO_FIX_HOLD_MARGIN) } {
      replace_cell $cell $master
      continue
    }
    incr b0_swaps
    set slack [get_property [find_timing_paths -path_delay max -to $endpoint] slack]
  }
  utl::info FLW 919 [format "%s: setup %.1f to %.1f ps against the B0 margin of %.1f ps" \
    [get_full_name $endpoint] $start $slack $::env(TOP_ECO_FIX_B0_MARGIN)]
}
utl::info FLW 929 "$b0_swaps cells to the fastest flavour for B0's cfg_enable"

# Data pins over the limit, then hold
eco_data_slew_buffers 5

# Hold from the quadrants' outputs is repaired on their views' early arcs (the earliest path
# at the view's corner), which the SDC's early derate takes as any cell's. Until release 1.1
# the views had only the late path's arcs, and this repair gave the quadrants an early
# derate of 0.92 in place of 0.95 to cover the 8.1 ps between the two on
# u_quad2/stat_misroute at FF (run top_27_fix_round).
repair_timing -hold -hold_margin $::env(TOP_ECO_FIX_HOLD_MARGIN) -verbose
eco_report_stage "after the fixes"

# Cells out of the spares' reach
source $scripts/top_spare_reach.tcl
spare_reach_pull 20.0 19.5

set changed [eco_legalize $cells_before]
spare_reach_check 20.0
source $scripts/supply_connect.tcl
utl::info FLW 926 "$changed cells new, resized or moved"
set touched [eco_destroy_touched_wires $nets_before]
utl::info FLW 927 "$touched nets changed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_fix_congestion.rpt
source $scripts/top_crossing_guides.tcl
filler_placement $::env(FILL_CELLS)
write_db $::env(RESULTS_DIR)/5_eco_fix_grt.odb
set count [open $::env(RESULTS_DIR)/5_eco_fix_touched w]
puts $count $touched
close $count

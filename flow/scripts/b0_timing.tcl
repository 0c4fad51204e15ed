# Timing of a level's B0 database at one corner, with the paths through the used spare cells
#
# Set up as eco_timing.tcl, in a session of its own that never writes the database.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]

set timing_corner $::env(B0_TIMING_CORNER)
set ::env(CORNERS) $timing_corner
# The top's configuration has no typical corner of its own
if {[info exists ::env(B0_TIMING_TYPICAL_LIBS)]} {
  set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $::env(B0_TIMING_TYPICAL_LIBS)]
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
eco_extract $::env(RESULTS_DIR)/6_b0_timing_$timing_corner.spef

unset -nocomplain ::env(AFF_FLOW)
set ::clock_tree_built 1
source $::env(B0_TIMING_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "B0 timing at %s: setup %.1f ps, hold %.1f ps" $timing_corner $setup $hold]

# Paths through the nets that the ECO made
set new_nets [get_nets b0_*]
puts "B0 nets: [llength $new_nets]"
foreach net $new_nets {
  set line "B0 net [get_full_name $net]:"
  foreach {kind delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -through $net] 0]
    if {$path eq ""} {
      append line " no $kind path"
    } else {
      append line [format " %s %.1f ps to %s" $kind [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  puts $line
}
report_checks -path_delay max -through $new_nets -fields {slew cap fanout} -digits 1
report_checks -path_delay min -through $new_nets -fields {slew cap fanout} -digits 1

# Clock arrival of the spare flops that the ECO put to use, against the level's own registers
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]] || [string match spare_* [get_full_name $cell]]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "clk at %d registers: %.1f to %.1f ps, mean %.1f ps" [llength $arrivals] [lindex $arrivals 0] \
  [lindex $arrivals end] $mean]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_*_sdfhx1 [$inst getName]]} continue
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL" || [string match spare_*_low [$data getName]]} continue
  set pin [get_pins [$inst getName]/CLK]
  puts [format "B0 flop %s: clk at %.1f ps" [$inst getName] [get_property $pin arrival_max_rise]]
}

report_check_types -max_slew -max_capacitance -violators

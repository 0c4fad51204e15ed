# Timing of an ECO round's routed database at one corner, in a session of its own
#
# Several corners in one session mix the latency of the top's divided clock, so
# each corner is judged alone, on an extraction of this database, in functional
# mode with the test inputs held low, with on-chip variation, clock gating
# checks and recovery and removal checks, as the design is signed off.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]

set timing_corner $::env(ECO_TIMING_CORNER)
set ::env(CORNERS) $timing_corner
if {[info exists ::env(ECO_TIMING_TYPICAL_LIBS)]} {
  set ::env(TYPICAL_LIB_FILES) $::env(ECO_TIMING_TYPICAL_LIBS)
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_TIMING_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
eco_extract $::env(RESULTS_DIR)/$::env(ECO_TIMING_NAME)_$timing_corner.spef

unset -nocomplain ::env(AFF_FLOW)
set ::clock_tree_built 1
source $::env(ECO_TIMING_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Figures, one line each, for the round's summary
set report [open $::env(REPORTS_DIR)/$::env(ECO_TIMING_NAME)_$timing_corner.txt w]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_misses [llength [sta::find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100000]]
set hold_misses [llength [sta::find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100000]]
puts $report [format "corner %s setup %.1f ps (%d endpoints below 0) hold %.1f ps (%d endpoints below 0)" \
  $timing_corner $setup $setup_misses $hold $hold_misses]
close $report
puts [format "ECO timing at %s: setup %.1f ps (%d endpoints below 0), hold %.1f ps (%d endpoints below 0)" \
  $timing_corner $setup $setup_misses $hold $hold_misses]
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators

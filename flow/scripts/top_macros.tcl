# Quadrant and SRAM placement
source [file join [file dirname [info script]] top_geometry.tcl]

set block [ord::get_db_block]

# Quadrants: u_quadN goes to column N % 2 and row N / 2 (0 SW, 1 SE, 2 NW, 3 NE)
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "aff_quad" } {
    continue
  }
  if { ![regexp {^u_quad([0-3])$} [$inst getName] -> index] } {
    error "aff_top: unexpected quadrant instance [$inst getName]"
  }
  set x [lindex $quad_x [expr { $index % 2 }]]
  set y [lindex $quad_y [expr { $index / 2 }]]
  place_macro -macro_name [$inst getName] -location [list [to_um $x] [to_um $y]] -orientation R0
}

# SRAMs in a column on the west edge, mirrored so that their pins face the logic.
# Histogram bank 0 sits at the south, the estimator state above it, bank 1 at the north,
# which leaves the middle of the west edge free for the port pins and the clock.
set histogram_rams {}
set state_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend histogram_rams [$inst getName] }
    fakeram_256x64 { lappend state_rams [$inst getName] }
  }
}
set histogram_rams [lsort -dictionary $histogram_rams]
if { [llength $histogram_rams] != 2 || [llength $state_rams] != 1 } {
  error "aff_top: expected two fakeram_256x128 and one fakeram_256x64,\
    found $histogram_rams $state_rams"
}

set histogram_height [[$db findMaster fakeram_256x128] getHeight]
set state_height [[$db findMaster fakeram_256x64] getHeight]
set bank0_y $south_y
# The estimator SRAM stands 2 um above bank 0: stacked directly on it, an M4 wire to the
# estimator's pins broke the spacing rule against the bank's pin shapes (run top_09_route1).
set ram_gap [expr { round(2.0 * [$block getDbUnitsPerMicron]) }]
set state_y [round_up [expr { $bank0_y + $histogram_height + $ram_gap }] $track]
set bank1_y [round_down [expr { $north_y + $quad_height - $histogram_height }] $track]

set ram_x [to_um $core_margin]
place_macro -macro_name [lindex $histogram_rams 0] -location [list $ram_x [to_um $bank0_y]] -orientation MY
place_macro -macro_name [lindex $state_rams 0] -location [list $ram_x [to_um $state_y]] -orientation MY
place_macro -macro_name [lindex $histogram_rams 1] -location [list $ram_x [to_um $bank1_y]] -orientation MY

puts "aff_top SRAMs: [lindex $histogram_rams 0] at [to_um $bank0_y],\
  [lindex $state_rams 0] at [to_um $state_y], [lindex $histogram_rams 1] at [to_um $bank1_y],\
  west edge free from [to_um [expr { $state_y + $state_height }]] to [to_um $bank1_y]"

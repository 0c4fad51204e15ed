# Slew limit for repair_design on the quadrant pins
# The quadrant's abstract gives its inputs no max_transition, so repair_design leaves long
# wires into the far quadrants unbuffered (1.16 ns at u_quad1/cfg_burst_ticks[0] without
# this). The design-wide limit is the kit's own 320 ps, so only those pins gain one.
set_max_transition 320 [current_design]

# Ahead of repair_design: buffers at the corners of the way round a quadrant for the nets
# that cross one sideways, and strong buffers at the quadrant outputs that cross the other row
source [file join [file dirname [info script]] top_detour_buffers.tcl]
source [file join [file dirname [info script]] top_crossing_buffers.tcl]

# Scan enable tree from the placement, ahead of repair_design
source [file join [file dirname [info script]] top_scan_enable.tcl]

# Clock pins kept away from the tree builder
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] top_test_paths.tcl]

# The builder would put the SRAMs and quadrants on one macro tree, clocked well apart
# from the registers. The SRAMs join the register tree after it is built, and the
# quadrants get their own trunk.
set ::top_detached_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match fakeram_* $master] || $master eq "aff_quad" } {
    set pin [$inst findITerm clk]
    lappend ::top_detached_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
utl::info FLW 930 "clock pins of [llength $::top_detached_clocks] macros taken off the tree"

# Spare flops stand alone in the channels and strips, and the builder gave them branches
# of their own up to 320 ps late. They join the nearest register leaf after the tree.
set ::top_detached_spares {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] } {
    lappend ::top_detached_spares [$inst getName]
    [$inst findITerm CLK] disconnect
  }
}
utl::info FLW 939 "clock pins of [llength $::top_detached_spares] spare flops taken off the tree"

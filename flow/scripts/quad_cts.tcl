# Ahead of the clock tree

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to
# M6, so it is built and repaired with M5 figures instead (19 ohm/um).
set_wire_rc -clock -layer M5

# Bank clock pins come off the net here and are tapped onto the register tree
# after it is built. Left on, the builder gives the banks a macro tree of their
# own, clocked well apart from the slice flops that feed them.
set ::bank_clock_pins {}
foreach bank [find_macros] {
  set pin [$bank findITerm clk]
  lappend ::bank_clock_pins $pin [[$pin getNet] getName]
  $pin disconnect
}
utl::info FLW 910 "took [expr {[llength $::bank_clock_pins] / 2}] bank clock pins off the tree"

# The four quadrant instances of the top, and their outlines, for the top's hooks

proc quadrant_insts {} {
  set quads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == "aff_quad" } {
      lappend quads $inst
    }
  }
  if { [llength $quads] != 4 } {
    error "aff_top: expected four quadrants, found [llength $quads]"
  }
  return $quads
}

proc quadrant_boxes {} {
  return [lmap inst [quadrant_insts] { $inst getBBox }]
}

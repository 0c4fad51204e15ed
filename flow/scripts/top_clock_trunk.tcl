# Balanced clk trunk from the west pin to the four quadrant clock pins
source [file join [file dirname [info script]] top_geometry.tcl]

set block [ord::get_db_block]
set ::trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]

# One trunk buffer at (x, y) in database units, driving a new net
proc trunk_buffer { name x y input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Centre of the cross of channels, and the two columns that the branches run down:
# the east edge of the west strip, and the middle of the vertical channel
set center_x [expr { ($west_x + $east_x) / 2 }]
set west_column [expr { $west_x - [to_dbu 3.0] }]
set east_column [expr { $west_x + $quad_width + $channel_x / 2 }]
set core_left [[$block getCoreArea] xMin]
set trunk_y [expr { $middle_y - $row_height / 2 }]

# Along the middle channel to the centre, a repeater every third of the way
set net [trunk_buffer clk_trunk_root [expr { $core_left + [to_dbu 2.0] }] $trunk_y $port_net]
foreach step { 1 2 } {
  set x [expr { $core_left + ($center_x - $core_left) * $step / 3 }]
  set net [trunk_buffer clk_trunk_$step $x $trunk_y $net]
}
set center_net [trunk_buffer clk_trunk_center $center_x $trunk_y $net]

# The same two stages west and east, then down and up each column to a leaf beside
# every quadrant clock pin. Each pin sees seven buffers, and the two halves of the
# cross differ by the 9 um that the columns stand off centre.
foreach side { west east } column [list $west_column $east_column] {
  set middle [expr { ($center_x + $column) / 2 }]
  set net [trunk_buffer clk_trunk_${side}_middle $middle $trunk_y $center_net]
  set column_net [trunk_buffer clk_trunk_$side $column $trunk_y $net]
  foreach quad [$block getInsts] {
    if { [[$quad getMaster] getName] ne "aff_quad" } {
      continue
    }
    set pin [$quad findITerm clk]
    set box [$pin getBBox]
    set quad_column [expr { [$box xMin] < $center_x ? "west" : "east" }]
    if { $quad_column ne $side } {
      continue
    }
    set leaf_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set leaf_net [trunk_buffer clk_trunk_[$quad getName] $column $leaf_y $column_net]
    $pin connect $leaf_net
  }
}
utl::info FLW 931 "clk trunk from [to_um $core_left] to [to_um $center_x] um along y [to_um $trunk_y],\
  columns at [to_um $west_column] and [to_um $east_column] um"

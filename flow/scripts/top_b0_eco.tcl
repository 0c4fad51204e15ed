# B0 ECO of the routed top: the sticky lock-lost bit of STATUS on a spare flop and spare gates

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
set scripts [file dirname [file normalize [info script]]]
source $scripts/eco_common.tcl
source $scripts/b0_spares.tcl
source $::env(B0_NETS)

set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(B0_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(B0_SOURCE_SPEF)
unset -nocomplain ::env(AFF_FLOW)
set ::clock_tree_built 1
source $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set point [b0_centroid [lmap role {execute_low register_space_low upper_index_zero ack_data pulse_low} \
  {$block findNet $b0_net($role)}]]

# Spare flop for lock_lost
# Its clock must lie within the spread of the top's own registers, and as close to
# their mean as a spare near the logic allows: the eight free spare flops nearest to
# the logic are ranked by their distance from the mean at SS, from the A0 extraction.
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]] || [string match spare_* [get_full_name $cell]]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
utl::info FLW 951 [format "clk at %d top registers: %.1f to %.1f ps, mean %.1f ps" [llength $arrivals] \
  $earliest $latest $mean]

set flops {}
foreach inst [$block getInsts] {
  if {![string match spare_*_sdfhx1 [$inst getName]]} continue
  if {![string match spare_*_low [[[$inst findITerm D] getNet] getName]]} continue
  lappend flops [list [b0_distance [b0_centre $inst] $point] $inst]
}
set best ""
foreach candidate [lrange [lsort -real -index 0 $flops] 0 7] {
  lassign $candidate distance inst
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  utl::info FLW 952 [format "spare flop %s: %.1f um from the logic, clk at %.1f ps" [$inst getName] \
    $distance $arrival]
  if {$arrival < $earliest || $arrival > $latest} continue
  if {$best eq "" || abs($arrival - $mean) < abs([lindex $best 1] - $mean)} {
    set best [list $inst $arrival]
  }
}
if {$best eq ""} {
  utl::error FLW 953 "no spare flop near the logic has its clock within the registers' spread"
}
lassign $best lock_flop lock_arrival
utl::info FLW 954 [format "lock_lost on %s, clk at %.1f ps (%+.1f ps from the mean)" [$lock_flop getName] \
  $lock_arrival [expr {$lock_arrival - $mean}]]

set nets_before [eco_net_signatures]
b0_route_begin

# The flop's inverted output stays on its scan chain and also feeds the new logic.
set lock_output [$lock_flop findITerm QN]
if {[$lock_output getNet] eq "NULL"} {
  $lock_output connect [odb::dbNet_create $block b0_lock_lost_n]
}
set b0_net(lock_low) [[$lock_output getNet] getName]

# Lock-lost bit and its read
# lock_lost is set by count_pulse[18], cleared by a write of STATUS with strobe 0 and
# data bit 1 where no loss is counted at the same edge, and read as STATUS bit 1. The
# STATUS access is EXECUTE in the register space at index 2, and ack_data[1] takes the
# bit on a read of it. A0 reads 0 there, so the bit is ORed into the A0 next state.
# A0 has EXECUTE in the register space only inside config_write, where synthesis merged
# it with the write bit, so a NOR2 of the EXECUTE flop's QN and the register space
# decode makes it again. The read also needs state[1] low. Synthesis of the patched RTL
# decodes the read so, and equivalence compares the next state in every code of the
# one-hot state register, the unreachable ones too.
# The write bit comes from a spare inverter of its own on the most lightly loaded copy of
# its inverse: the A0 write net, an INVx1 across 40 um, read 355.7 ps of slew at SS with
# the two new loads on it (run b0_02_top).
set gates [dict create \
  execute_registers {NOR2 {execute_low register_space_low}} \
  status_index_n {NAND2 {execute_registers upper_index_zero}} \
  status_address_n {NAND2 {address_3 address_2_low}} \
  status_access {NOR2 {status_index_n status_address_n}} \
  lock_kept {NOR2 {reset lock_low}} \
  status_lock_n {NAND2 {status_access lock_kept}} \
  status_read {NOR2 {status_lock_n state_1}} \
  status_read_n {INV {status_read}} \
  ack_data_n {INV {ack_data}} \
  ack_data_next {OAI22 {ack_data_n ack_data_n status_read_n write_copy}} \
  clear_write_n {NAND2 {write_copy data_1}} \
  clear_data {NOR2 {strobe_0_low clear_write_n}} \
  clear_n {NAND2 {status_access clear_data}} \
  lock_kept_n {NAND2 {lock_kept clear_n}} \
  lock_next {OAI22 {reset pulse_low lock_kept_n lock_kept_n}} \
  write_copy {INV {write_low_copy}}]
set allocation [b0_allocate $gates [b0_centre $lock_flop]]
b0_connect $gates $allocation
b0_move_pin [$lock_flop getName] D lock_next
b0_move_pin $b0_cell(ack_data) D ack_data_next

b0_route_end $nets_before 5_b0

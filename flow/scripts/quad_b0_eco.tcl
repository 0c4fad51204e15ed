# B0 ECO of the routed quadrant: the second-match rule of aff_quad_decide on spare gates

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
source $::env(QUAD_FLOW_SDC)
set_propagated_clock [all_clocks]

# X loop in A0, from the A0 extraction
set updated [concat [get_nets $b0_net(updated_high)] [get_nets $b0_net(updated_low)]]
puts "A0 bypass of the X loop, through updated_entry\[13:12\]"
report_checks -path_delay max -through $updated -fields {slew cap fanout} -digits 1
report_checks -path_delay max -from [get_pins x_entry*/CLK] -to [get_pins x_entry*/D] -digits 1 -format end

set nets_before [eco_net_signatures]
b0_route_begin

# New count and suppress
# With t the transition, u the A0 count field of the updated entry, c the entry's count
# and b a repeat inside the burst window at a count above zero:
#   count field  u & (t | b), since a repeat after the burst window now clears it
#   suppress     enable & ((t & u[1]) | (b & c[1])), since a match with a count of 1 or
#                more makes u[1] and a repeat now needs a count of 2
# The count's high bit is listed first, so that it gets the cluster nearest to the logic.
set gates [dict create \
  new_count_high_n {OAI22 {updated_high updated_high transition burst_count}} \
  new_count_high {INV {new_count_high_n}} \
  suppress_terms_n {AOI22 {transition updated_high burst_count count_high}} \
  new_suppress {NOR2 {enable_n suppress_terms_n}} \
  enable_n {INV {enable}} \
  new_count_low_n {OAI22 {updated_low updated_low transition burst_count}} \
  new_count_low {INV {new_count_low_n}}]
set block [ord::get_db_block]
set point [b0_centroid [lmap role {updated_high updated_low suppress transition burst_count} \
  {$block findNet $b0_net($role)}]]
set allocation [b0_allocate $gates $point]
b0_connect $gates $allocation
b0_move_loads updated_high new_count_high
b0_move_loads updated_low new_count_low
b0_move_loads suppress new_suppress

b0_route_end $nets_before 5_b0

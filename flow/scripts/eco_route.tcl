# Detailed routing of an ECO round, in a session of its own

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
read_db $::env(ECO_ROUTE_SOURCE)

# Only the nets that the round changed come without wires, and a round that
# changed nothing only puts the fill back. A retry also strips
# the nets of pins that the last try found without access, and the last retry
# strips every data wire.
if {$::env(ECO_ROUTE_TRY) > 1} {
  set stripped [eco_destroy_pin_nets $::env(ECO_ROUTE_LAST_LOG)]
  utl::info FLW 974 "try $::env(ECO_ROUTE_TRY): $stripped nets on pins without access lose their wires"
}
if {$::env(ECO_ROUTE_TRY) > 2} {
  utl::info FLW 975 "try $::env(ECO_ROUTE_TRY): [eco_destroy_all_wires] data nets to route again from their guides"
}

# The router routes every net that has guides, and the untouched nets still carry
# theirs from the base flow. Routed again over their own wires, they shorted by the
# hundred thousand in the first pass, so a net that keeps its wires loses its guides.
set kept 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  $net clearGuides
  incr kept
}
utl::info FLW 977 "$kept nets keep their wires"

if {!$::env(ECO_ROUTE_SKIP)} {
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_ROUTE_NAME)_drc.rpt -verbose 1
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
source [file join [file dirname [file normalize [info script]]] supply_connect.tcl]
write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_NAME).odb

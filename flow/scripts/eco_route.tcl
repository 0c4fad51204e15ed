# Detailed routing of an ECO round, in a session of its own

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
read_db $::env(ECO_ROUTE_SOURCE)

# The quadrant's first round routes here, and the other rounds route only their changed
# nets (eco_route_changed.tcl), with this as the last resort. Every data net is routed again from its guides, and the clock nets
# start from their wires. With the clock nets' guides cleared as well, so that their wires
# could not move, a full reroute stalled at about 400 violations after its fourth pass
# (run quad_15_scan_order), so the clock nets keep their guides and the router may move
# their wires where it must.
if {!$::env(ECO_ROUTE_SKIP)} {
  utl::info FLW 975 "[eco_destroy_all_wires] data nets to route again from their guides"
}

# A round that changed nothing only puts the fill back.
if {!$::env(ECO_ROUTE_SKIP)} {
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_ROUTE_NAME)_drc.rpt -verbose 1
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
source [file join [file dirname [file normalize [info script]]] supply_connect.tcl]
write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_NAME).odb

# Detailed routing of the nets that an ECO changed, in a session of its own
#
# Every other net keeps its wires. The router routes every net that has guides, but in
# its first three passes it leaves a net alone that already has wires. The timing rounds
# and the top's fix round keep the kept nets' guides (ECO_ROUTE_KEEP_GUIDES), so that the
# later passes may tear up a kept wire where a new pin or route needs the room. With
# every guide cleared, nine shorts on M2 between new and kept nets stayed through five
# passes, and with the guides kept the same route ended with no violation (run
# quad_19_changed_nets). With "data" the kept clock nets lose their guides, so that the
# tree keeps the wires that it was timed with, and with "all" the router may also tear up
# clock wires, which it did to mend 467 double-spacing places. The quadrant's B0 ECO keeps
# the data nets' guides, and the top's clears every guide, as it was signed off. A second
# try also strips the nets on the pins that the first one found without access point
# (DRT-1231).

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
read_db $::env(ECO_ROUTE_SOURCE)

set block [ord::get_db_block]
if {$::env(ECO_ROUTE_TRY) > 1} {
  set stripped 0
  set channel [open $::env(ECO_ROUTE_LAST_LOG)]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} continue
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 961 "router log names pin $pin, which is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr stripped
      }
    }
  }
  close $channel
  utl::info FLW 962 "try $::env(ECO_ROUTE_TRY): $stripped nets on pins without access lose their wires"
}

set keep_guides none
if {[info exists ::env(ECO_ROUTE_KEEP_GUIDES)] && $::env(ECO_ROUTE_KEEP_GUIDES) ne ""} {
  set keep_guides $::env(ECO_ROUTE_KEEP_GUIDES)
}
if {$keep_guides ni {none data all}} {
  utl::error FLW 973 "ECO_ROUTE_KEEP_GUIDES is $keep_guides, not none, data or all"
}
set kept 0
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] eq "NULL"} {
    # A net of fewer than two pins has nothing to route
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open [$net getName]
    }
    continue
  }
  if {$keep_guides eq "none" || ($keep_guides eq "data" && [$net getSigType] eq "CLOCK")} {
    $net clearGuides
  }
  incr kept
}
utl::info FLW 963 "$kept nets keep their wires; [llength $open] nets to route: [join $open {, }]"
if {[llength $open] == 0} {
  utl::error FLW 964 "$::env(ECO_ROUTE_NAME): no net to route, so the ECO changed nothing"
}

# Three passes of the router. Its own check also reads the kept wires, and on the quadrant
# it finds about 200 places in them, spread over the whole block, which it does not mend,
# since kept nets are not torn up in its first passes. Each is Metal Spacing on M1 to M3
# between a clock net and a neighbour (165 after two passes in run b0_01_quad), where the
# clock nets' non-default rule asks for double spacing. The database before the ECO passes
# sign-off's DRC, so the passes count as clean when no place names a net that they routed and
# every place names a clock net. Sign-off's DRC of the final GDS decides the rest. After two
# passes the top's B0 still had one place between one of its own nets and a VSS rail
# (run b0_02_top), hence the third. A caller may ask for more passes (ECO_ROUTE_END_ITER,
# the router's last iteration, 2 by default): after three, the top's B0 kept a V4 cut
# spacing place inside one of its own nets (b0_lock_kept, run b0_04_top), which the
# router's later iterations rip up.
set end_iter 2
if {[info exists ::env(ECO_ROUTE_END_ITER)] && $::env(ECO_ROUTE_END_ITER) ne ""} {
  set end_iter $::env(ECO_ROUTE_END_ITER)
}
utl::info FLW 969 "$::env(ECO_ROUTE_NAME): router iterations 0 to $end_iter"
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_ROUTE_NAME)_drc.rpt -verbose 1 \
  -droute_end_iter $end_iter

set channel [open $::env(REPORTS_DIR)/$::env(ECO_ROUTE_NAME)_drc.rpt]
set report [read $channel]
close $channel
set violations 0
set own {}
set unclocked {}
set kinds [dict create]
foreach {all kind sources} [regexp -all -inline -line {^violation type: (.*)\n\s*srcs: (.*)$} $report] {
  incr violations
  dict incr kinds $kind
  set clocked 0
  foreach source [split [string trim $sources] " "] {
    if {![regexp {^net:(.*)$} $source -> name]} continue
    if {[lsearch -exact $open $name] >= 0} {
      lappend own "$kind: $sources"
    }
    # The router escapes the hierarchy's slashes, which the database does not
    foreach candidate [list $name [string map {\\/ /} $name] [string map {\\ {}} $name]] {
      set net [$block findNet $candidate]
      if {$net ne "NULL"} break
    }
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {!$clocked} {
    lappend unclocked "$kind: $sources"
  }
}
if {$violations != [llength [regexp -all -inline -line {^violation type:} $report]]} {
  utl::error FLW 967 "$::env(ECO_ROUTE_NAME): the router's report has violations that this script cannot read"
}
utl::info FLW 968 "$::env(ECO_ROUTE_NAME): $violations places in kept wires by the router's own check: $kinds"

set unrouted {}
foreach name $open {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
utl::info FLW 965 "$::env(ECO_ROUTE_NAME): [llength $own] violations on routed nets, [llength $unclocked] without a clock net,\
  [llength $unrouted] nets without wires"
if {[llength $own] > 0 || [llength $unclocked] > 0 || [llength $unrouted] > 0} {
  utl::error FLW 966 "$::env(ECO_ROUTE_NAME): violations [join [concat $own $unclocked] {; }] and unrouted nets [join $unrouted {, }]"
}

# The B0 ECO and the top's fix round keep the fill, and the timing rounds take it out
# to place their cells (ECO_ROUTE_FILL), so only they put it back.
if {[info exists ::env(ECO_ROUTE_FILL)] && $::env(ECO_ROUTE_FILL)} {
  filler_placement $::env(FILL_CELLS)
}
check_placement
source [file join [file dirname [file normalize [info script]]] supply_connect.tcl]
write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_NAME).odb

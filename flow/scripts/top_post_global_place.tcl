# Pass-through stages, spare clusters, then scan chains by location
set top_scripts [file dirname [info script]]
source [file join $top_scripts top_passthrough.tcl]
source [file join $top_scripts top_spares.tcl]
source [file join $top_scripts top_scan.tcl]

set block [ord::get_db_block]
set micron [expr { double([$block getDbUnitsPerMicron]) }]

# Each domain's flops fall into equal groups by height. A group is a serpentine of
# 5 um bands that starts and ends at the west edge, near the scan pins.
set domains [scan_flops_by_domain]
set shares [chains_per_domain $domains]
set chains {}
dict for { domain share } $shares {
  set flops [lmap inst [dict get $domains $domain] {
    lassign [$inst getLocation] x y
    list [expr { $x / $micron }] [expr { $y / $micron }] $inst
  }]
  set flops [lsort -real -index 1 $flops]
  set count [llength $flops]
  for { set part 0 } { $part < $share } { incr part } {
    set group [lrange $flops [expr { $part * $count / $share }] [expr { ($part + 1) * $count / $share - 1 }]]
    set low [lindex $group 0 1]
    set high [lindex $group end 1]
    set bands [expr { max(2, 2 * round(($high - $low) / 10.0)) }]
    set height [expr { ($high - $low) / $bands + 1e-6 }]
    set chain {}
    for { set band 0 } { $band < $bands } { incr band } {
      set members [lmap flop $group {
        set offset [expr { int(([lindex $flop 1] - $low) / $height) }]
        if { min($offset, $bands - 1) != $band } continue
        set flop
      }]
      set order [expr { $band % 2 ? "-decreasing" : "-increasing" }]
      foreach flop [lsort -real -index 0 $order $members] {
        lappend chain [lindex $flop 2]
      }
    }
    lappend chains $chain
  }
  utl::info FLW 925 "$domain: $count scan flops in $share chains by location"
}
stitch_top_chains $chains

# Scan flop swap after floorplan
source [file join [file dirname [info script]] top_scan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]

# SDFH has only QN, like the DFFHQN that synthesis maps to, so D and QN carry over
# unchanged. In shift, QN is the inverse of SI, so every chain inverts at each stage.
set flops {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if { [string match DFFHQN* $cell] } {
    lappend flops [$inst getName]
  } elseif { [regexp {^(DFF|DHL|DLL|SDFL)} $cell] } {
    utl::error FLW 921 "[$inst getName] is a $cell, which has no scan twin"
  }
}

foreach name [lsort -dictionary $flops] {
  set inst [$block findInst $name]
  set twin [$db findMaster [regsub {^DFFHQN} [[$inst getMaster] getName] SDFH]]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  [$inst findITerm D] connect $data
  [$inst findITerm CLK] connect $clock
  if { $output ne "NULL" } {
    [$inst findITerm QN] connect $output
  }
  [$inst findITerm SE] connect $enable
}

# Chains in name order within each clock domain, until placement stitches them by location
set domains [scan_flops_by_domain]
set shares [chains_per_domain $domains]
set chains {}
dict for { domain share } $shares {
  set names [lsort -dictionary [lmap inst [dict get $domains $domain] { $inst getName }]]
  set members [lmap name $names { $block findInst $name }]
  set count [llength $members]
  for { set part 0 } { $part < $share } { incr part } {
    lappend chains [lrange $members [expr { $part * $count / $share }] \
      [expr { ($part + 1) * $count / $share - 1 }]]
  }
  utl::info FLW 922 "$domain: $count scan flops in $share chains"
}
stitch_top_chains $chains
utl::info FLW 923 "swapped [llength $flops] flops for scan flops in [llength $chains] chains"
source [file join [file dirname [info script]] top_test_paths.tcl]

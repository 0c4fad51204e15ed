# Top scan chains on scan_in[19:16] and scan_out[19:16]

set ::top_first_chain 16
set ::top_chain_count 4

# The clock port that a register's clock pin reaches, through at most one clock gate
proc clock_domain { inst } {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  set ports [$net getBTerms]
  if { [llength $ports] != 1 } {
    utl::error FLW 920 "[$inst getName]: clock net [$net getName] reaches no single port"
  }
  return [[lindex $ports 0] getName]
}

# Scan flops by clock port
proc scan_flops_by_domain {} {
  set domains [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      dict lappend domains [clock_domain $inst] $inst
    }
  }
  return $domains
}

# Chains for each domain in proportion to its flops, at least one each, largest domain first
proc chains_per_domain { domains } {
  set total 0
  dict for { domain flops } $domains {
    incr total [llength $flops]
  }
  set order [lsort -integer -decreasing -stride 2 -index 1 \
    [concat {*}[lmap { domain flops } $domains { list $domain [llength $flops] }]]]
  set shares [dict create]
  set left $::top_chain_count
  set domains_left [expr { [llength $order] / 2 }]
  foreach { domain count } $order {
    incr domains_left -1
    set share [expr { max(1, round(double($::top_chain_count) * $count / $total)) }]
    set share [expr { min($share, $left - $domains_left) }]
    dict set shares $domain $share
    incr left -$share
  }
  return $shares
}

# The buffer that placement put on a port's net, if any
proc top_port_buffer { net } {
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    return ""
  }
  return $inst
}

# Joins each list of scan flops, in order, from scan_in[k] to scan_out[k], k counting from 16.
# A chain never ends on a synchronizer's first stage, since the crossing check rejects it.
# Nor does it start or end on a spare flop: a chain's end registers face the scan ports,
# and a spare's clock, on a leaf that may stand 100 um away, missed the 50 ps port skew
# (spare_21_sdfhx1, 93.5 ps in run top_11_signoff).
proc stitch_top_chains { chains } {
  set block [ord::get_db_block]
  set index $::top_first_chain
  foreach chain $chains {
    # The last flop that is neither becomes the tail, and the first that is no spare the head.
    for { set tail [expr { [llength $chain] - 1 }] } { $tail > 0 } { incr tail -1 } {
      set name [[lindex $chain $tail] getName]
      if { ![string match *first_stage* $name] && ![string match spare_* $name] } {
        break
      }
    }
    set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]
    for { set head_index 0 } { $head_index < [llength $chain] - 1 } { incr head_index } {
      if { ![string match spare_* [[lindex $chain $head_index] getName]] } {
        break
      }
    }
    set chain [concat [list [lindex $chain $head_index]] [lreplace $chain $head_index $head_index]]

    # The unused input has no net until now
    set port [$block findBTerm "scan_in\[$index\]"]
    set head [$port getNet]
    if { $head eq "NULL" } {
      set head [odb::dbNet_create $block "scan_in\[$index\]"]
      $port connect $head
    }
    set buffer [top_port_buffer $head]
    if { $buffer ne "" } {
      set head [[$buffer findITerm Y] getNet]
    }

    set previous $head
    foreach flop $chain {
      set shift_in [$flop findITerm SI]
      $shift_in disconnect
      $shift_in connect $previous
      set output [$flop findITerm QN]
      if { [$output getNet] eq "NULL" } {
        $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
      }
      set previous [$output getNet]
    }

    # Point scan_out[k], or the buffer in front of it, at the last flop
    set sink [$block findBTerm "scan_out\[$index\]"]
    set buffer [top_port_buffer [$sink getNet]]
    if { $buffer ne "" } {
      set sink [$buffer findITerm A]
    }
    set old [$sink getNet]
    $sink disconnect
    $sink connect $previous

    # Drop the tie that held the port low
    if { $old ne "NULL" && $old ne $previous && [llength [$old getBTerms]] == 0 } {
      set loads 0
      foreach iterm [$old getITerms] {
        if { [$iterm isInputSignal] } {
          incr loads
        }
      }
      set driver [$old getFirstOutput]
      if { $loads == 0 && $driver ne "NULL"
           && [string match TIE* [[[$driver getInst] getMaster] getName]] } {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $old
      }
    }
    incr index
  }
}

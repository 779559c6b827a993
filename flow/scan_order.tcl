# Scan chain order by clock leaf

# Follow a chain from its scan input to the net that feeds its scan output
proc chain_of {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set next ""
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        set next $inst
      } elseif {[string match BUF* $master]} {
        set buffer $inst
      }
    }
    if {$next ne ""} {
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    } elseif {![llength $flops] && $buffer ne ""} {
      set net [[$buffer findITerm Y] getNet]
      set head $net
    } else {
      break
    }
  }
  if {![info exists head]} {
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  }
  return [list $head $flops $net]
}

proc port_on {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return $bterm
    }
  }
  return ""
}

proc leaf_changes {flops} {
  set changes 0
  set last ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$last ne "" && $leaf ne $last} {
      incr changes
    }
    set last $leaf
  }
  return $changes
}

# Keep each chain's flops, but take those of one clock leaf in a row
# A scan hop between two leaves, and above all between two gated branches, sees the clock
# skew and the derates of both clock paths, so it needs hold buffers that a hop under one
# leaf does not. The leaves follow each other in the order of their first flop in the chain.
set before 0
set after 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [chain_of $chain] head flops tail
  set rank [dict create]
  set keyed {}
  set index 0
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $rank $leaf]} {
      dict set rank $leaf [dict size $rank]
    }
    lappend keyed [list [dict get $rank $leaf] $index $inst]
    incr index
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  incr before [leaf_changes $flops]
  incr after [leaf_changes $ordered]

  # Restitch the chain and move its scan output to the new last flop
  set net $head
  foreach inst $ordered {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set port "scan_out\[$chain\]"
  if {$net ne $tail} {
    set moved 0
    foreach iterm [$tail getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      if {[port_on [[$inst findITerm Y] getNet] $port] eq ""} continue
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
    set bterm [port_on $tail $port]
    if {$bterm ne ""} {
      $bterm disconnect
      $bterm connect $net
      incr moved
    }
    if {$moved != 1} {
      error "scan_order: $port was not found behind the last flop of chain $chain"
    }
  }
  lassign [chain_of $chain] head check_flops check_tail
  if {[llength $check_flops] != [llength $flops]} {
    error "scan_order: chain $chain has [llength $check_flops] flops after the restitch, [llength $flops] before"
  }
}
puts "scan_order: leaf changes along the chains $before before, $after after"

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

# The buffer input to move with a chain's scan output
# Placement's repair can leave the port buffer of a scan output behind wire buffers, and when the
# chain's last flop drives functional logic too, behind a buffer tree shared with that logic. The
# run of buffers that serves the port alone is moved, from the input of its first buffer.
proc port_buffer {net name} {
  set queue [list $net]
  set seen [dict create [$net getName] 1]
  set found ""
  while {[llength $queue] && $found eq ""} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[port_on $current $name] ne ""} {
      set found $current
      break
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
        dict set seen [$next getName] 1
        lappend queue $next
      }
    }
  }
  if {$found eq "" || $found eq $net} {
    return ""
  }

  # Walk back from the port while each net serves the next buffer alone
  set current $found
  while {1} {
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set input [$driver findITerm A]
    set upstream [$input getNet]
    set loads [llength [$upstream getBTerms]]
    foreach iterm [$upstream getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$upstream eq $net || $loads > 1} {
      return $input
    }
    set current $upstream
  }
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
    set iterm [port_buffer $tail $port]
    if {$iterm ne ""} {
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

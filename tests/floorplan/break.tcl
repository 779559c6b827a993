# Deliberately broken floorplans

set variant $::env(VARIANT)
set output $::env(OUTPUT)
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macros west to east
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lmap entry [lsort -integer -index 0 $macros] {lindex $entry 1}]
foreach inst $macros {
  $inst setPlacementStatus PLACED
}

# First scan input of a chain, through the port buffers
proc head_input {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      error "no scan input behind scan_in\[$chain\]"
    }
    set net $next
  }
}

# Last flop of a chain and the pin on its output that leads to scan_out
proc tail_of {chain} {
  set out [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set toward $out
  set net [$out getNet]
  while {1} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set toward [$inst findITerm A]
        set net [$toward getNet]
        break
      }
      return [list $inst $toward]
    }
  }
}

switch $variant {
  macro_low {
    # Lower the last Gram macro by one micron
    set inst [lindex $macros end]
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y - $dbu}]
  }
  channel_narrow {
    # Close the first capture channel to 6 um
    set inst [lindex $macros 1]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - $dbu}] $y
  }
  unmirrored {
    # Turn the west macro of the first pair away from its partner
    set inst [lindex $macros 0]
    lassign [$inst getLocation] x y
    $inst setOrient R0
    $inst setLocation $x $y
  }
  pin_side {
    # Move the coefficient valid pin to the west edge
    place_pin -pin_name coef_valid -layer M4 -location {0.5 20.0} -pin_size {1.0 0.024}
  }
  m7_open {
    # Remove one of the top's M7 blockages
    foreach obstruction [$block getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        odb::dbObstruction_destroy $obstruction
        break
      }
    }
  }
  chain_cut {
    # Cut the first flop of chain 3 out of its chain
    [head_input 3] disconnect
  }
  chains_crossed {
    # Swap the heads of the axi_clk chain and of chain 0
    set first [head_input 0]
    set second [head_input 15]
    set first_net [$first getNet]
    set second_net [$second getNet]
    $first connect $second_net
    $second connect $first_net
  }
  clocks_mixed {
    # Move the last axi_clk flop to the head of chain 0
    lassign [tail_of 15] last toward
    set before_net [[$last findITerm SI] getNet]
    set last_net [[$last findITerm QN] getNet]
    if {[string match *BTerm* $toward]} {
      $toward disconnect
    }
    $toward connect $before_net
    set head [head_input 0]
    [$last findITerm SI] connect [$head getNet]
    $head connect $last_net
  }
  sync_end {
    # Feed the last flop of the axi_clk chain from a core_clk flop, as a synchronizer would be
    set last [lindex [tail_of 15] 0]
    set core_flop [[head_input 0] getInst]
    [$last findITerm D] connect [[$core_flop findITerm QN] getNet]
  }
  crowded {
    # Add cells to the floorplan after the core was sized
    set master [[ord::get_db] findMaster DECAPx10_ASAP7_75t_L]
    for {set index 0} {$index < 2000} {incr index} {
      odb::dbInst_create $block $master extra_$index
    }
  }
  default {
    error "unknown variant $variant"
  }
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}
write_db $output

# Floorplan and scan check

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]
set placed_file $::env(CHECK_ODB)
set start_file [expr {[info exists ::env(START_ODB)] ? $::env(START_ODB) : "[file dirname $placed_file]/2_2_floorplan.odb"}]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "check: FAIL $message"
}

proc pass {message} {
  puts "check: ok   $message"
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# Targets of the specification
set target_utilization 0.52
set target_aspect 1.6
set target_channels [dict create fakeram7_256x32 7.0 fakeregfile_128x64 9.0]
set target_heights [dict create fakeram7_256x32 42.0 fakeregfile_128x64 33.6]
set target_chains 16
set edges [dict create s_axis_* west coef_* east s_axi_* south scan_* south \
  core_clk south axi_clk south core_rst_n south axi_rst_n south]

# Flow settings against the targets
foreach {name value target} [list \
  core_utilization $core_utilization $target_utilization \
  aspect_ratio $aspect_ratio $target_aspect \
  capture_channel $capture_channel [dict get $target_channels fakeram7_256x32] \
  gram_channel $gram_channel [dict get $target_channels fakeregfile_128x64] \
  scan_chains $scan_chains $target_chains \
  min_routing_layer $min_routing_layer M2 \
  max_routing_layer $max_routing_layer M7 \
  m7_top_period $m7_top_period 3] {
  if {$value ne $target && !([string is double $value] && [string is double $target] && $value == $target)} {
    fail "setting $name is $value, the target is $target"
  } else {
    pass "setting $name = $value"
  }
}

# Starting utilization, from the floorplan database
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_file
set start_block [[$start_db getChip] getBlock]
set dbu [$start_block getDbUnitsPerMicron]
set area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$start_block getCoreArea]
set utilization [expr {$area / (double([$core dx]) * [$core dy])}]
if {[near $utilization $target_utilization 0.005]} {
  pass [format "starting utilization %.1f%%" [expr {100 * $utilization}]]
} else {
  fail [format "starting utilization %.1f%%, the target is %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# Placed database
read_db $placed_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_top [$core yMax]
set core_middle [expr {($core_left + $core_right) / 2}]

# Outline
set aspect [expr {double([$core dx]) / [$core dy]}]
if {[near $aspect $target_aspect [expr {0.01 * $target_aspect}]]} {
  pass [format "outline %.2f x %.2f um, aspect %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $aspect]
} else {
  fail [format "outline aspect %.3f, the target is %.1f" $aspect $target_aspect]
}

# Macros by master, west to east
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lmap entry [lsort -integer -index 0 $macros] {lindex $entry 1}]
set counts [dict create]
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
if {[llength $macros] == 9 && [dict get $counts fakeram7_256x32] == 4 && [dict get $counts fakeregfile_128x64] == 5} {
  pass "nine macros: four fakeram7_256x32, five fakeregfile_128x64"
} else {
  fail "macros found: $counts"
}

# Side of a macro that its signal pins face
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set shape [$iterm getBBox]
    set sum [expr {$sum + ([$shape xMin] + [$shape xMax]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

# Row along the north edge, captures west and Gram macros east
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  if {[$box yMax] != $core_top} {
    fail "$name top at [expr {[$box yMax] / double($dbu)}] um, not flush with the core top [expr {$core_top / double($dbu)}] um"
  }
  if {![near [expr {[$box getDY] / double($dbu)}] [dict get $target_heights $master] 0.001]} {
    fail "$name is [expr {[$box getDY] / double($dbu)}] um tall, not [dict get $target_heights $master]"
  }
  if {[$box xMin] < $core_left || [$box xMax] > $core_right || [$box yMin] < [$core yMin]} {
    fail "$name lies outside the core"
  }
  if {$master eq "fakeram7_256x32" && [$box xMax] > $core_middle} {
    fail "capture macro $name reaches into the east half"
  }
  if {$master eq "fakeregfile_128x64" && [$box xMin] < $core_middle} {
    fail "Gram macro $name reaches into the west half"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
}

# Facing pairs and their channels
set index 0
set previous_east ""
while {$index < [llength $macros]} {
  set west [lindex $macros $index]
  set east [lindex $macros [expr {$index + 1}]]
  set master [[$west getMaster] getName]
  set channel [dict get $target_channels $master]
  if {$east ne "" && [[$east getMaster] getName] eq $master && [pin_side $west] eq "east" && [pin_side $east] eq "west"} {
    set width [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($dbu)}]
    set label "[$west getName] and [$east getName]"
    if {[near $width $channel 0.06]} {
      pass [format "pair %s faces across %.2f um" $label $width]
    } else {
      fail [format "pair %s has a channel of %.2f um, the target is %.1f" $label $width $channel]
    }
    set previous_east [[$east getBBox] xMax]
    incr index 2
  } else {
    set label [$west getName]
    if {$previous_east eq "" || [pin_side $west] ne "west"} {
      fail "$label is in no facing pair and has no channel of its own to the west"
    } else {
      set width [expr {([[$west getBBox] xMin] - $previous_east) / double($dbu)}]
      if {$width >= $channel - 0.06} {
        pass [format "single macro %s faces a %.2f um channel" $label $width]
      } else {
        fail [format "single macro %s faces only %.2f um, the target is %.1f" $label $width $channel]
      }
    }
    set previous_east [[$west getBBox] xMax]
    incr index
  }
}
if {[llength $macros] % 2 != 1} {
  fail "an even number of macros leaves no odd one"
}

# Halo keep-outs: no row inside a halo, and no cell once the cells are legal
set halo [expr {round($macro_halo * $dbu)}]
proc in_halo {box macros halo} {
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      return [$macro getName]
    }
  }
  return ""
}
set rows_inside 0
foreach row [$block getRows] {
  if {[in_halo [$row getBBox] $macros $halo] ne ""} {
    incr rows_inside
  }
}
if {$rows_inside == 0} {
  pass "no row inside a macro halo of $macro_halo um"
} else {
  fail "$rows_inside rows inside macro halos"
}
if {[catch {check_placement} message]} {
  puts "check: cells are not legalized yet, so only the rows were held to the halos"
} else {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set macro [in_halo [$inst getBBox] $macros $halo]
    if {$macro ne ""} {
      incr intruders
      if {$intruders <= 3} {
        fail "[$inst getName] lies inside the halo of $macro"
      }
    }
  }
  if {$intruders == 0} {
    pass "no cell inside a macro halo"
  }
}
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach macro $macros {
    set side [pin_side $macro]
    set edge [expr {$side eq "east" ? [[$macro getBBox] xMax] : [[$macro getBBox] xMin]}]
    if {[$box yMax] >= $core_top && $edge >= [$box xMin] && $edge <= [$box xMax]} {
      incr covered
    }
  }
}
if {$covered == [llength $macros]} {
  pass "every macro's pin channel has a placement blockage"
} else {
  fail "only $covered of [llength $macros] macro pin channels have a placement blockage"
}

# Pin sides
set wrong 0
set placed_pins 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
        incr supply_pins
      }
    }
    continue
  }
  set want ""
  dict for {pattern edge} $edges {
    if {[string match $pattern $name]} {
      set want $edge
      break
    }
  }
  set pins [$bterm getBPins]
  if {$want eq "" || ![llength $pins]} {
    fail "port $name has [expr {$want eq "" ? "no edge target" : "no pin"}]"
    incr wrong
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set found [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                   [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
  if {$found ne $want} {
    incr wrong
    if {$wrong <= 5} {
      fail "port $name is on the $found edge, the target is $want"
    }
  }
  incr placed_pins
}
if {$wrong == 0} {
  pass "$placed_pins pins on their edges"
}
if {$supply_pins > 0} {
  pass "$supply_pins supply pin shapes, all on M9"
} else {
  fail "no supply pins"
}

# Routing layers and the top's M7 tracks
set min_level [[$tech findLayer M2] getRoutingLevel]
set max_level [[$tech findLayer M7] getRoutingLevel]
if {[$block getMinRoutingLayer] == $min_level && [$block getMaxRoutingLayer] == $max_level} {
  pass "signal routing on M2 to M7"
} else {
  fail "signal routing on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], the target is M2 to M7"
}
set m7 [$tech findLayer M7]
set blocked [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set tracks [[$block findTrackGrid $m7] getGridX]
set missing 0
set extra 0
for {set index 0} {$index < [llength $tracks]} {incr index} {
  set owned [expr {$index % 3 == 0}]
  set has [dict exists $blocked [lindex $tracks $index]]
  if {$owned && !$has} { incr missing }
  if {!$owned && $has} { incr extra }
}
if {$missing == 0 && $extra == 0 && [dict size $blocked] > 0} {
  pass "[dict size $blocked] of [llength $tracks] M7 tracks blocked, every third"
} else {
  fail "M7 blockage: $missing of the top's tracks open, $extra free tracks blocked"
}

# Supply shapes: M8 and M9 carry power only, M7 only minimum-width landings on free tracks
set bad_landings 0
set landings 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9} && !$supply} {
        fail "signal net [$net getName] has a special wire on $layer"
      }
      if {$layer eq "M7"} {
        incr landings
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box getDX] != [$m7 getWidth] || [dict exists $blocked $centre] || [lsearch -exact -integer -sorted $tracks $centre] < 0} {
          incr bad_landings
        }
      }
    }
  }
}
if {$bad_landings == 0} {
  pass "$landings M7 supply landings, each of minimum width on a free track"
} else {
  fail "$bad_landings of $landings M7 supply shapes are wide or off the free tracks"
}

# Clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Loads of a net, looking through buffers and inverters
proc loads_through {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set out [lindex [lmap term [$inst getITerms] {if {![$term isOutputSignal]} continue; set term}] 0]
      if {[$out getNet] ne "NULL"} {
        lappend found {*}[loads_through [$out getNet]]
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

# Driver of a net, looking back through buffers and inverters
proc driver_through {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [driver_through [[$inst findITerm A] getNet]]
    }
    return $iterm
  }
  return ""
}

# A flop that takes a reset port or another clock's flop is a synchronizer's first stage
proc first_stage {inst} {
  set own [clock_port [$inst findITerm CLK]]
  set driver [driver_through [[$inst findITerm D] getNet]]
  if {$driver eq ""} {
    return 0
  }
  if {[string match *BTerm* $driver]} {
    return [expr {[$driver getName] in {core_rst_n axi_rst_n}}]
  }
  set source [$driver getInst]
  if {[$source findITerm CLK] eq "NULL"} {
    return 0
  }
  return [expr {[clock_port [$source findITerm CLK]] ne $own}]
}

# Scan chains, traced from scan_in to scan_out
set scan_flops [dict create]
set sync_in_chain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  }
}
set chains 0
set axi_chains 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set clocks [dict create]
  set length 0
  set last ""
  set ended 0
  while {1} {
    set loads [loads_through $net]
    set next [lmap load $loads {
      if {[string match *BTerm* $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} { set ended 1 }
        continue
      }
      if {[[$load getMTerm] getName] ne "SI"} continue
      set load
    }]
    if {$ended || [llength $next] != 1} break
    set inst [[lindex $next 0] getInst]
    set name [$inst getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      fail "chain $chain reaches [$inst getName] twice or from two chains"
      break
    }
    dict set scan_flops $name 1
    dict set clocks [clock_port [$inst findITerm CLK]] 1
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ended} {
    fail "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\] ($length flops, then [llength $next] scan inputs)"
    continue
  }
  if {[dict size $clocks] != 1} {
    fail "chain $chain mixes clocks: [dict keys $clocks]"
    continue
  }
  if {$last ne "" && [first_stage $last]} {
    fail "chain $chain ends on a synchronizer first stage [$last getName]"
  }
  set clock [lindex [dict keys $clocks] 0]
  if {$clock eq "axi_clk"} {
    incr axi_chains
  }
  puts "check: chain $chain, $length flops on $clock"
  incr chains
}
set unchained [llength [lmap {name seen} $scan_flops {if {$seen} continue; set name}]]
if {$chains == $target_chains && $axi_chains == 1 && $unchained == 0} {
  pass "$chains scan chains, one on axi_clk, every scan flop chained once"
} else {
  fail "$chains whole chains, $axi_chains on axi_clk, $unchained scan flops in no chain"
}
set synchronizers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master]} {
    incr synchronizers
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    fail "flop [$inst getName] ($master) is in no chain and is no reset synchronizer"
  }
}
pass "$synchronizers reset synchronizer flops kept out of the chains"

# Placed utilization, for the record
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "check: placed utilization %.1f%%" [expr {100 * $area / (double([$core dx]) * [$core dy])}]]

if {[llength $failures]} {
  puts "check: FAILED, [llength $failures] findings"
  exit 1
}
puts "check: PASSED"

# Clock-tree slew

# Clock-path slew on a global route
# The placement estimate's Steiner trees read some clock nets well under extraction, where the router
# takes a net around busy tracks; on the derivative's first routed layout one net read 60.0 ps on the
# estimate and 83.0 ps on extraction, and a global route saw it at 87.4 ps. Over the 46 clock nets at
# 40 ps or more on that layout, extraction read 6.7 ps under the global-route estimate on average and
# at most 1.8 ps over it, so a net over clock_slew_route_target on it is fixed here: the driver first
# gets its SLVT twin, which keeps footprint and pins, and a net still over with an SLVT driver gets a
# second driver of the same cell beside it, fed from the same net, with the loads shared by position.
# A second driver adds no level to the branch, which a buffer below the first would, and so keeps the
# balance. Rounds route again until no net is over. The target leaves 6 ps to the 80 ps limit, three
# times the largest rise.
set clock_slew_route_target 74
# The derivative also moves the first driver to the centroid of the loads that it keeps. On the two-lane
# tree that left a driver at 94.9 ps with one load after three splits, so there the driver stays put.
if {![info exists clock_twin_moves_driver]} {
  set clock_twin_moves_driver 0
}
proc route_clock_estimate {} {
  global min_routing_layer max_routing_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
  global_route
  estimate_parasitics -global_routing
}
proc clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
proc clock_slews {} {
  global block
  set result {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend result [list $net [clock_net_slew $net]]
  }
  return [lsort -real -decreasing -index 1 $result]
}
proc nets_over_target {slews} {
  global clock_slew_route_target
  set over {}
  foreach entry $slews {
    lassign $entry net worst
    if {$worst <= $clock_slew_route_target} continue
    if {[$net getFirstOutput] eq "NULL"} {
      puts [format "cts: clock net %s at %.1f ps on the route estimate is driven by a port" [$net getName] $worst]
      continue
    }
    lappend over $entry
  }
  return $over
}
proc write_slews {slews path} {
  set out [open $path w]
  foreach entry $slews {
    puts $out [format "%s %.2f" [[lindex $entry 0] getName] [lindex $entry 1]]
  }
  close $out
}
proc centroid {iterms} {
  global dbu
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {int($x / [llength $iterms])}] [expr {int($y / [llength $iterms])}]]
}
proc add_second_driver {net worst} {
  global block clones clock_twin_moves_driver
  set driver [[$net getFirstOutput] getInst]
  set iterms [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $iterms] < 2} {
    error "cts: clock net [$net getName] at [format %.1f $worst] ps has an SLVT driver and one load"
  }
  set box [$net getTermBBox]
  set index [expr {[$box dx] >= [$box dy] ? 0 : 1}]
  set iterms [lsort -integer -command [list apply {{index a b} {
    expr {[lindex [[$a getInst] getLocation] $index] - [lindex [[$b getInst] getLocation] $index]}
  }} $index] $iterms]
  set half [expr {[llength $iterms] / 2}]
  set first [lrange $iterms 0 [expr {$half - 1}]]
  set second [lrange $iterms $half end]
  set name clock_twin_$clones
  set twin [odb::dbInst_create $block [$driver getMaster] $name]
  $twin setLocation {*}[centroid $second]
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  set twin_net [odb::dbNet_create $block ${name}_net]
  $twin_net setSigType CLOCK
  [$twin findITerm Y] connect $twin_net
  foreach iterm $second {
    $iterm disconnect
    $iterm connect $twin_net
  }
  if {$clock_twin_moves_driver} {
    $driver setLocation {*}[centroid $first]
  }
  incr clones
  puts [format "cts: %s beside %s takes %d of the %d loads of clock net %s at %.1f ps" $name \
    [$driver getName] [llength $second] [llength $iterms] [$net getName] $worst]
}
set slew_swaps 0
set clones 0
route_clock_estimate
set slews [clock_slews]
write_slews $slews $build_dir/5_1_cts_clock_slews_before.txt
for {set round 1} {$round <= 8} {incr round} {
  set over [nets_over_target $slews]
  if {![llength $over]} break
  foreach entry $over {
    lassign $entry net worst
    set inst [[$net getFirstOutput] getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] && [get_lib_cells -quiet */$twin] ne ""} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
      puts [format "cts: %s from %s to %s, clock net %s at %.1f ps on the route estimate" $name $master $twin \
        [$net getName] $worst]
      incr slew_swaps
      continue
    }
    add_second_driver $net $worst
  }
  detailed_placement
  route_clock_estimate
  set slews [clock_slews]
}
write_slews $slews $build_dir/5_1_cts_clock_slews.txt
set over [nets_over_target $slews]
puts [format "cts: %d clock net drivers swapped and %d second drivers added for a slew over %d ps on the route estimate; worst %s at %.1f ps" \
  $slew_swaps $clones $clock_slew_route_target [[lindex $slews 0 0] getName] [lindex $slews 0 1]]
if {[llength $over]} {
  error "cts: [llength $over] clock nets stay over $clock_slew_route_target ps, the worst [[lindex $over 0 0] getName]"
}

# Clock-path slew and axi_clk lead

# Swap or split the clock nets near the slew limit
# The timer's slew check leaves out the constraints' 80 ps clock-path limit, and on the grade's layout
# extraction read single clock nets up to 15.5 ps slower than this stage's placement estimate. A clock
# net over clock_slew_estimate_target on the estimate first gets its driver's SLVT twin, which keeps
# footprint and pins. One that stays over it, with an SLVT driver, has its loads split in two halves
# by position, each half under a clock buffer at its centroid. Rounds repeat until no net is over.
set clock_slew_estimate_target 60
proc clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
proc nets_over_target {} {
  global block clock_slew_estimate_target
  estimate_parasitics -placement
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set worst [clock_net_slew $net]
    if {$worst <= $clock_slew_estimate_target} continue
    if {[$net getFirstOutput] eq "NULL"} {
      puts [format "cts: clock net %s at %.1f ps is driven by a port" [$net getName] $worst]
      continue
    }
    lappend over [list $net $worst]
  }
  return $over
}
proc split_loads {net iterms worst} {
  global dbu clock_buffer
  set loads {}
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set location [list [expr {$x / [llength $loads] / $dbu}] [expr {$y / [llength $loads] / $dbu}]]
  insert_buffer -buffer_cell $clock_buffer -net [$net getName] -load_pins $loads -location $location \
    -buffer_name clock_split -net_name clock_split_net
  set split_net [[lindex $iterms 0] getNet]
  if {$split_net eq "NULL" || $split_net eq $net || [$split_net getFirstOutput] eq "NULL"} {
    error "cts: the loads of clock net [$net getName] got no buffer"
  }
  $split_net setSigType CLOCK
  puts [format "cts: %s at (%.2f, %.2f) um takes %d loads of clock net %s at %.1f ps" \
    [[[$split_net getFirstOutput] getInst] getName] {*}$location [llength $loads] [$net getName] $worst]
}
set slew_swaps 0
set splits 0
for {set round 1} {$round <= 4} {incr round} {
  set over [nets_over_target]
  if {![llength $over]} break
  foreach entry $over {
    lassign $entry net worst
    set inst [[$net getFirstOutput] getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] && [get_lib_cells -quiet */$twin] ne ""} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
      puts [format "cts: %s from %s to %s, clock net %s at %.1f ps on the estimate" $name $master $twin \
        [$net getName] $worst]
      incr slew_swaps
      continue
    }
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
    split_loads $net [lrange $iterms 0 [expr {$half - 1}]] $worst
    split_loads $net [lrange $iterms $half end] $worst
    incr splits 2
  }
  detailed_placement
}
set over [nets_over_target]
puts "cts: $slew_swaps clock net drivers swapped and $splits split buffers added for a slew over $clock_slew_estimate_target ps on the estimate"
if {[llength $over]} {
  error "cts: [llength $over] clock nets stay over $clock_slew_estimate_target ps, the worst [[lindex $over 0 0] getName]"
}

# Take axi_clk ahead of core_clk as the grade does
# The swaps move the core_clk insertion, so it is measured again first.
foreach corner $repair_corners {
  dict set core_insertion $corner [insertion core_clk $corner]
}
source flow/1000/cts_before_repair.tcl

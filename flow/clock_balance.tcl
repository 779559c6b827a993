# Clock branch balancing

# Sinks below a clock net, through buffers and inverters
proc sinks_below {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  error "clock_balance: [$inst getName] has no clock input"
}

# Mean core_clk arrival of each branch's sinks at each corner, in ps
proc branch_arrivals {} {
  global branches
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set result [dict create]
  dict for {head pins} $branches {
    set sums [dict create]
    foreach name $pins {
      set vertex [lindex [[get_pins $name] vertices] 0]
      set times [::clock_arrival::at_vertex $vertex rise 1]
      if {![dict exists $times core_clk]} {
        error "clock_balance: $name has no core_clk arrival"
      }
      dict for {corner time} [dict get $times core_clk] {
        dict lappend sums $corner [expr {$time * 1e12}]
      }
    }
    dict for {corner values} $sums {
      dict set result $head $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  return $result
}

proc report_branches {label arrivals} {
  global branches
  dict for {head pins} $branches {
    puts [format "balance: %s %-45s %4d sinks, %6.1f ps at SS, %6.1f ps at FF" $label $head [llength $pins] \
      [dict get $arrivals $head slow] [dict get $arrivals $head fast]]
  }
  foreach corner {slow fast} {
    set values [lmap head [dict keys $arrivals] {dict get $arrivals $head $corner}]
    puts [format "balance: %s %s branch means %.1f to %.1f ps" $label $corner \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# Clock the macros through buffers of their own
# The macros' clock pins sit at the top of their pin channels, far from any leaf of the
# register tree. Each channel gets a buffer at its mouth, which faces the logic, and each
# macro a buffer beside its clock pins, so that no clock wire is long and lightly driven.
# The balancing below sets their arrival at the mouth buffer.
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend pins $iterm
    }
  }
  lassign [[lindex $pins 0] getAvgXY] found x y
  lappend macros [list $inst $x $y $pins]
}
set macro_groups {}
foreach entry [lsort -integer -index 1 $macros] {
  set last [lindex $macro_groups end]
  if {[llength $last] && abs([lindex $entry 1] - [lindex $last 0 1]) <= $macro_group_span * $dbu} {
    lset macro_groups end [lappend last $entry]
  } else {
    lappend macro_groups [list $entry]
  }
}

# Leaves of the register tree, whose input nets feed the mouth buffers at first
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_core_clk_regs [$inst getName]]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  error "clock_balance: no leaf of the core_clk register tree"
}
proc place_buffer {master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}
set macro_heads {}
set index 0
foreach group $macro_groups {
  set xs [lmap entry $group {lindex $entry 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  if {[llength $group] == 1} {
    set x [expr {$x - $macro_buffer_offset * $dbu}]
  }
  set bottom [tcl::mathfunc::min {*}[lmap entry $group {[[lindex $entry 0] getBBox] yMin}]]
  set mouth [place_buffer $clock_buffer clkbuf_macro_$index $x [expr {$bottom - $macro_buffer_offset * $dbu}]]
  set names {}
  foreach entry $group {
    lassign $entry inst pin_x pin_y pins
    set side [expr {$pin_x > $x ? 1 : -1}]
    set buffer [place_buffer $macro_pin_buffer clkbuf_macro_${index}_[llength $names] \
      [expr {$pin_x - $side * $macro_buffer_offset * $dbu}] [expr {$pin_y - $macro_buffer_offset * $dbu}]]
    [$buffer findITerm A] connect [[$mouth findITerm Y] getNet]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect [[$buffer findITerm Y] getNet]
    }
    lappend names [$inst getName]
  }
  lassign [$mouth getLocation] mouth_x mouth_y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $mouth_x) + abs($leaf_y - $mouth_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  [$mouth findITerm A] connect [[$best findITerm A] getNet]
  puts "balance: [$mouth getName] clocks [join $names {, }]"
  lappend macro_heads $mouth
  incr index
}
global_connect

# Branches: the register tree below its root, each clock gate, and each macro buffer
set port_net [[$block findBTerm core_clk] getNet]
set branches [dict create]
set heads [dict create]
foreach iterm [sinks_below $port_net] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pins [lmap sink [sinks_below [[$inst findITerm GCLK] getNet]] {pin_name $sink}]
    dict set branches [$inst getName] $pins
    dict set heads [$inst getName] $inst
  }
}
set root ""
foreach inst [$block getInsts] {
  if {[$inst getName] eq "clkbuf_0_core_clk_regs"} {
    set root $inst
  }
}
if {$root eq ""} {
  error "clock_balance: the root of the core_clk register tree was not found"
}
set free {}
foreach sink [sinks_below [[$root findITerm Y] getNet]] {
  set master [[$sink getInst] getMaster]
  if {[$master isBlock]} continue
  if {[string match ICG* [$master getName]]} {
    error "clock_balance: clock gate [[$sink getInst] getName] is on the register tree"
  }
  lappend free [pin_name $sink]
}
dict set branches [$root getName] $free
dict set heads [$root getName] $root
foreach buffer $macro_heads {
  dict set branches [$buffer getName] [lmap sink [sinks_below [[$buffer findITerm Y] getNet]] {pin_name $sink}]
  dict set heads [$buffer getName] $buffer
}
puts "balance: [dict size $branches] branches, [llength $free] registers on the register tree"

# Target at SS
# Branches later than the register-weighted median are moved ahead of the builder's delay
# buffers, and the others are then delayed up to the latest. The macros are clocked earlier
# by their lead, because their inputs need a long hold time.
set arrivals [branch_arrivals]
report_branches "before" $arrivals
proc weighted_median {arrivals} {
  global branches
  set weighted {}
  dict for {head pins} $branches {
    if {[string match clkbuf_macro_* $head]} continue
    lappend weighted [list [dict get $arrivals $head slow] [llength $pins]]
  }
  set weighted [lsort -real -index 0 $weighted]
  set total [tcl::mathop::+ {*}[lmap entry $weighted {lindex $entry 1}]]
  set count 0
  foreach entry $weighted {
    incr count [lindex $entry 1]
    if {$count >= $total / 2} {
      return [lindex $entry 0]
    }
  }
}
proc target_of {head} {
  global target macro_clock_lead
  return [expr {[string match clkbuf_macro_* $head] ? $target - $macro_clock_lead : $target}]
}

# Take late branches off the builder's delay buffers
set target [weighted_median $arrivals]
puts [format "balance: target %.1f ps at SS, macros %.1f ps earlier" $target $macro_clock_lead]
for {set round 0} {$round < 6} {incr round} {
  set moved 0
  dict for {head inst} $heads {
    if {[dict get $arrivals $head slow] <= [target_of $head] + $balance_tolerance} continue
    set input [clock_input $inst]
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} continue
    set movable [string match delaybuf_* [$driver getName]]
    if {[string match clkbuf_macro_* $head] && [string match clkbuf_*_core_clk_regs [$driver getName]]} {
      lassign [$driver getLocation] driver_x driver_y
      lassign [$inst getLocation] head_x head_y
      set movable [expr {abs($driver_x - $head_x) + abs($driver_y - $head_y) <= $macro_reach * $dbu}]
    }
    if {!$movable} continue
    set upstream [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $upstream
    incr moved
  }
  if {!$moved} break
  set arrivals [branch_arrivals]
  puts "balance: round $round moved $moved branches ahead of a delay buffer"
}

report_branches "moved" $arrivals

# Remove delay buffers left without a load
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set net_name [$net getName]
    delete_instance [get_cells [$inst getName]]
    delete_net [get_nets $net_name]
  }
}

# Delay early branches up to the latest
# A delay buffer adds about 20 ps at SS, so a branch is delayed by whole steps only, and each
# branch's step is measured from its first buffers.
set pads 0
proc pad {inst count} {
  global clock_delay_buffer pads
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set index 0} {$index < $count} {incr index} {
    set input [clock_input $inst]
    lassign [[$input getInst] getLocation] x y
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [pin_name $input]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkpad_$pads -net_name clkpad_${pads}_net
    incr pads
  }
}
set arrivals [branch_arrivals]
set target [tcl::mathfunc::max {*}[lmap head [dict keys $arrivals] {
  expr {[string match clkbuf_macro_* $head] ? 0 : [dict get $arrivals $head slow] - $balance_tolerance}}]]
puts [format "balance: target %.1f ps at SS after the moves" $target]
set steps [dict create]
for {set round 0} {$round < 3} {incr round} {
  set added [dict create]
  dict for {head inst} $heads {
    set missing [expr {[target_of $head] - [dict get $arrivals $head slow]}]
    set step [expr {[dict exists $steps $head] ? [dict get $steps $head] : $delay_step_ps}]
    set count [expr {int(round($missing / $step))}]
    if {$missing <= $balance_tolerance || $count < 1} continue
    pad $inst $count
    dict set added $head [list $count [dict get $arrivals $head slow]]
  }
  if {![dict size $added]} break
  set arrivals [branch_arrivals]
  dict for {head entry} $added {
    lassign $entry count before
    set step [expr {([dict get $arrivals $head slow] - $before) / $count}]
    if {$step > 2.0} {
      dict set steps $head $step
    }
  }
  puts "balance: round $round delayed [dict size $added] branches"
}
puts "balance: $pads delay buffers ahead of early branches"
report_branches "after" $arrivals
dict for {head inst} $heads {
  set offset [expr {[dict get $arrivals $head slow] - [target_of $head]}]
  if {abs($offset) > 2 * $balance_tolerance} {
    puts [format "balance: %s stays %.1f ps from its target at SS" $head $offset]
  }
}

# Clock branch trim on a global route
# Sourced by a tree stage after its clock-slew step, with the branches and heads of flow/clock_balance.tcl.
#
# The balance pads early branches in whole delay-buffer steps of 20 to 29 ps on the placement
# estimate. On the first routed layout 13 branches ended 10 to 21 ps past their target, and
# extraction read each branch's mean 12 to 32 ps earlier than the placement estimate and 29 to 43 ps
# earlier than the global-route estimate, so the trim works on the global route. Each branch gets
# the one change that brings it nearest the registers' median: its last delay buffer resized to
# another buffer, removed, or a buffer added. The delay of each buffer is measured on one pad first.
set pad_masters {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
proc route_branch_means {} {
  global branches
  sta::worst_slack_cmd max
  set result [dict create]
  dict for {head pins} $branches {
    set sum 0.0
    foreach name $pins {
      set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
      set sum [expr {$sum + [dict get $times core_clk slow] * 1e12}]
    }
    dict set result $head [expr {$sum / [llength $pins]}]
  }
  return $result
}
proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [expr {[dict get $times core_clk slow] * 1e12}]
}
proc last_pad {inst} {
  set net [[clock_input $inst] getNet]
  set output [$net getFirstOutput]
  if {$output eq "NULL" || [llength [$net getITerms]] != 2 || ![string match clkpad_* [[$output getInst] getName]]} {
    return ""
  }
  return [$output getInst]
}
proc remove_pad {inst} {
  set pad [last_pad $inst]
  set input [clock_input $inst]
  set pad_net [$input getNet]
  set upstream [[$pad findITerm A] getNet]
  $input disconnect
  $input connect $upstream
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
}
proc add_pad {inst master} {
  global block pads
  set input [clock_input $inst]
  set upstream [$input getNet]
  set name clkpad_$pads
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster ${master}_ASAP7_75t_L] $name]
  $pad setLocation {*}[[$input getInst] getLocation]
  $pad setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$pad findITerm A] connect $upstream
  [$pad findITerm Y] connect $net
  $input disconnect
  $input connect $net
  incr pads
}
proc short_master {master} {
  return [regsub {_ASAP7_75t_L$} $master {}]
}

# Measure each pad buffer on one gate
set reference ""
dict for {head inst} $heads {
  if {![string match clkbuf_* $head] && [last_pad $inst] ne ""} {
    set reference $inst
    break
  }
}
if {$reference eq ""} {
  error "cts: no clock gate behind a delay buffer to measure the pad buffers on"
}
set reference_pad [last_pad $reference]
set reference_master [short_master [[$reference_pad getMaster] getName]]
set pad_delays [dict create]
foreach master $pad_masters {
  replace_cell [get_cells [$reference_pad getName]] [lindex [get_lib_cells */${master}_ASAP7_75t_L] 0]
  dict set pad_delays $master [expr {[pin_arrival [pin_name [clock_input $reference]]] - \
    [pin_arrival "[$reference_pad getName]/A"]}]
}
replace_cell [get_cells [$reference_pad getName]] [lindex [get_lib_cells */${reference_master}_ASAP7_75t_L] 0]
puts "cts: pad delays at SS on the route estimate: [join [lmap {master delay} $pad_delays {format %s=%.1f $master $delay}] {, }] ps"

# Split large branches into their subtrees
# Where trim_split_sinks is above zero, a branch with more sinks than that is replaced by the subtrees
# below its first fork, again until no branch is over it or none can split, so that the trim reaches
# subtrees that the builder left apart inside one branch. A fork splits only where every load of its
# net is a clock buffer, and the macros' mouth buffers stay branches of their own; a subtree with no
# register is not a branch. A subtree head has
# no delay buffer ahead of it, so it can only gain one. The derivative trims whole branches.
if {![info exists trim_split_sinks]} {
  set trim_split_sinks 0
}
proc subtree_heads {inst} {
  while 1 {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      return {}
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[string match clkbuf_macro_* [$load getName]]} continue
      if {![regexp {^BUF} [[$load getMaster] getName]]} {
        return {}
      }
      lappend loads $load
    }
    if {[llength $loads] != 1} {
      return $loads
    }
    set inst [lindex $loads 0]
  }
}
proc register_sinks {inst} {
  set pins {}
  foreach sink [sinks_below [[$inst findITerm Y] getNet]] {
    if {[[[$sink getInst] getMaster] isBlock]} continue
    lappend pins [pin_name $sink]
  }
  return $pins
}
if {$trim_split_sinks > 0} {
  set splits 0
  set splitting 1
  while {$splitting} {
    set splitting 0
    dict for {head inst} $heads {
      if {[string match clkbuf_macro_* $head] || [llength [dict get $branches $head]] <= $trim_split_sinks} continue
      set children [subtree_heads $inst]
      if {[llength $children] < 2} continue
      dict unset heads $head
      dict unset branches $head
      foreach child $children {
        set pins [register_sinks $child]
        if {![llength $pins]} {
          puts "cts: subtree [$child getName] of $head has no register, so it is not trimmed"
          continue
        }
        dict set heads [$child getName] $child
        dict set branches [$child getName] $pins
      }
      incr splits
      set splitting 1
      break
    }
  }
  puts "cts: $splits branches over $trim_split_sinks sinks split, [dict size $heads] branches to trim"
}

# Trim each branch toward the registers' median
proc weighted_median_of {means} {
  global branches
  set weighted {}
  dict for {head mean} $means {
    if {[string match clkbuf_macro_* $head]} continue
    lappend weighted [list $mean [llength [dict get $branches $head]]]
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
proc report_trim {label means target} {
  set offsets {}
  dict for {head mean} $means {
    if {[string match clkbuf_macro_* $head]} continue
    lappend offsets [expr {$mean - $target}]
  }
  puts [format "cts: %s branch means %.1f to %+.1f ps from the median %.1f ps at SS on the route estimate" $label \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $target]
}
set means [route_branch_means]
set trim_target [weighted_median_of $means]
report_trim "before the trim" $means $trim_target
set trims 0
for {set round 0} {$round < 3} {incr round} {
  set actions {}
  dict for {head inst} $heads {
    if {[string match clkbuf_macro_* $head]} continue
    set offset [expr {[dict get $means $head] - $trim_target}]
    set pad [last_pad $inst]
    set best [list $offset none ""]
    foreach master $pad_masters {
      set option [expr {$offset + [dict get $pad_delays $master]}]
      if {abs($option) < abs([lindex $best 0])} {
        set best [list $option add $master]
      }
    }
    if {$pad ne ""} {
      set current [dict get $pad_delays [short_master [[$pad getMaster] getName]]]
      set option [expr {$offset - $current}]
      if {abs($option) < abs([lindex $best 0])} {
        set best [list $option remove ""]
      }
      foreach master $pad_masters {
        set option [expr {$offset - $current + [dict get $pad_delays $master]}]
        if {abs($option) < abs([lindex $best 0])} {
          set best [list $option resize $master]
        }
      }
    }
    lassign $best expected action master
    if {$action eq "none" || abs($offset) - abs($expected) < 2.0} continue
    lappend actions [list $head $inst $pad $offset $action $master $expected]
  }
  if {![llength $actions]} break

  foreach entry $actions {
    lassign $entry head inst pad offset action master expected
    switch $action {
      add {
        add_pad $inst $master
      }
      remove {
        remove_pad $inst
      }
      resize {
        replace_cell [get_cells [$pad getName]] [lindex [get_lib_cells */${master}_ASAP7_75t_L] 0]
      }
    }
    puts [format "cts: %s at %+.1f ps: %s %s, %+.1f ps expected" $head $offset $action $master $expected]
  }
  incr trims [llength $actions]
  detailed_placement
  route_clock_estimate
  set means [route_branch_means]
}
report_trim "after $trims changes" $means $trim_target
global_connect
detailed_placement

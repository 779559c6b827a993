# ECO on the routed block: slew misses that only extraction shows, mended without new wires
#
# The global-route estimate reads some slews lower than extraction does, so the last misses
# show only on the routed block. This stage extracts it and swaps the driver of each net with
# a pin over its slew limit for its SLVT twin, and then the slowest cells of any path short of
# setup slack. The twins share footprint and pin shapes, so no wire moves. It fails if a slew miss
# is left, and flow/eco_judge.tcl then times each corner in a session of its own and fails on any
# setup, hold or slew miss. With nothing over a limit, the database passes through unchanged.
#
# This session only decides: extract_parasitics drops the router's patches from the database
# in memory, so flow/eco_apply.tcl applies the swaps in $build_dir/5_4_eco.swaps to a fresh
# copy of the routed database and writes 5_4_eco.odb.

source flow/open.tcl
set ::clock_tree_built 1
open_design $build_dir/5_3_route.odb $repair_corners
set block [ord::get_db_block]

# Extract, and give each corner the same parasitics: ASAP7 has one set of extraction rules
define_process_corner -ext_model_index 0 eco
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_4_eco.spef
foreach corner $repair_corners {
  read_spef -corner [corner_name $corner] $build_dir/5_4_eco.spef
}

# Pins over their slew limit, read from the timer's report, which must account for each one
# The scan enable is left free, so that the shift mode's paths are judged too.
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend pins [list $pin $limit $slew]
    }
  }
  set count [sta::max_slew_violation_count]
  if {[llength $pins] != $count} {
    error "eco: read [llength $pins] slew misses from the report, and the timer counts $count"
  }
  return $pins
}

proc report_slack {stage} {
  global repair_corners
  set worst {}
  foreach corner $repair_corners {
    set scene [sta::find_scene [corner_name $corner]]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    puts [format "%s: %s setup worst %.1f ps, hold worst %.1f ps" $stage $corner $setup $hold]
    lappend worst $setup $hold
  }
  return [tcl::mathfunc::min {*}$worst]
}

unset_case_analysis [get_ports scan_en]
set violators [slew_violators]
puts "eco: [llength $violators] pins over their slew limit, [sta::max_capacitance_violation_count] over their capacitance limit"
report_slack eco_before
if {[sta::max_capacitance_violation_count]} {
  error "eco: capacitance misses need new wires, which this stage does not draw"
}

# Swap each driver once
set log [open $build_dir/5_4_eco.txt w]
set swaps [open $build_dir/5_4_eco.swaps.new w]
set swapped [dict create]
foreach violator $violators {
  lassign $violator pin_name limit slew
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    error "eco: $pin_name, [format %.1f $slew] ps against $limit ps, is driven by a port"
  }
  set inst [get_cells -of_objects $driver]
  set name [get_full_name $inst]
  puts $log [format "%s %.2f ps against %.2f ps, driven by %s" $pin_name $slew $limit $name]
  if {[dict exists $swapped $name]} continue
  set master [get_property $inst ref_name]
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] || [get_lib_cells -quiet */$twin] eq ""} {
    error "eco: $name ($master) drives $pin_name over its slew limit and has no SLVT twin"
  }
  replace_cell $inst [lindex [get_lib_cells */$twin] 0]
  dict set swapped $name $master
  puts $log "swap $name $master $twin"
  puts $swaps [list $name $master $twin]
  puts "eco: $name from $master to $twin"
}

grade_hook eco_swaps

# Swap cells of setup paths short of slack for their SLVT twins
# Each round takes the slowest cell still at LVT on each failing path, so that a path a few ps
# short gains them from one or two twins. The twins share footprint and pins, so no wire moves.
proc setup_path_cells {end} {
  set start [get_full_name [get_property $end startpoint]]
  set cells {}
  set on_path 0
  set last_arrival ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_full_name $pin] eq $start} {
      set on_path 1
    }
    if {$on_path && $last_arrival ne "" && [get_property $pin direction] eq "output"} {
      lappend cells [list [get_cells -of_objects $pin] [expr {$arrival - $last_arrival}]]
    }
    if {$on_path} {
      set last_arrival $arrival
    }
  }
  return $cells
}

proc worst_setup {} {
  global repair_corners
  set worst {}
  foreach corner $repair_corners {
    lappend worst [sta::worst_slack_scene [sta::find_scene [corner_name $corner]] max]
  }
  return [tcl::mathfunc::min {*}$worst]
}

set setup_swaps 0
for {set round 1} {$round <= 50 && [worst_setup] < 0} {incr round} {
  set swapped_now 0
  foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    set choice ""
    set slowest -1
    foreach entry [setup_path_cells $end] {
      lassign $entry inst delay
      set master [get_property $inst ref_name]
      if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] || [get_lib_cells -quiet */$twin] eq ""} continue
      if {$delay > $slowest} {
        set choice $inst
        set slowest $delay
      }
    }
    if {$choice eq ""} continue
    set name [get_full_name $choice]
    set master [get_property $choice ref_name]
    regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin
    replace_cell $choice [lindex [get_lib_cells */$twin] 0]
    dict set swapped $name $master
    puts $log [format "swap %s %s %s for setup, %.1f ps slack at %s" $name $master $twin \
      [get_property $end slack] [get_full_name [get_property $end endpoint]]]
    puts $swaps [list $name $master $twin]
    incr swapped_now
  }
  incr setup_swaps $swapped_now
  puts [format "eco: setup round %d, %d cells to SLVT, worst setup %.1f ps" $round $swapped_now [expr {[worst_setup] * 1e12}]]
  if {$swapped_now == 0} break
}
puts "eco: $setup_swaps cells swapped for setup"

# Swap buffers of the axi_clk delay chain for SLVT twins while core_clk to axi_clk hold misses
# The chain matches axi_clk's insertion to core_clk's on the placement estimate, and extraction
# can leave the hold between the clocks a few ps short at FF. Each twin takes a few ps off the
# insertion at every axi_clk register, with no wire moved. The swaps go on to 3 ps of hold, a
# margin for the sign-off's own extraction.
proc worst_hold_end {} {
  return [lindex [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
}

set chain {}
set net [get_nets axi_clk]
while {1} {
  set next ""
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    if {[string match axi_clk_delay_* [get_full_name $inst]]} {
      set next $inst
    }
  }
  if {$next eq ""} break
  lappend chain $next
  set net [get_nets -of_objects [get_pins -of_objects $next -filter "direction == output"]]
}
set chain_swaps 0
foreach buffer $chain {
  set end [worst_hold_end]
  if {$end eq "" || [get_property $end slack] >= 3.0} break
  if {[get_full_name [get_property $end startpoint_clock]] ne "core_clk" ||
      [get_full_name [get_property $end endpoint_clock]] ne "axi_clk"} break
  set master [get_property $buffer ref_name]
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] || [get_lib_cells -quiet */$twin] eq ""} continue
  set name [get_full_name $buffer]
  replace_cell $buffer [lindex [get_lib_cells */$twin] 0]
  dict set swapped $name $master
  puts $log [format "swap %s %s %s for hold, %.1f ps at %s" $name $master $twin [get_property $end slack] \
    [get_full_name [get_property $end endpoint]]]
  puts $swaps [list $name $master $twin]
  incr chain_swaps
  puts [format "eco: %s to SLVT for core_clk to axi_clk hold, %.1f ps before" $name [get_property $end slack]]
}
puts "eco: $chain_swaps of [llength $chain] axi_clk delay buffers swapped for hold"

# Nothing may be left over a limit or short of slack
set left [slew_violators]
puts "eco: [dict size $swapped] cells swapped in all, [llength $left] pins left over their slew limit"
set worst [report_slack eco_after]
close $log
close $swaps
set_case_analysis 0 [get_ports scan_en]
if {[llength $left]} {
  error "eco: [llength $left] pins are still over their slew limit, the first [lindex $left 0]"
}
# The slack above is read with both corners loaded, where the port budgets count from other
# registers than at sign-off, so flow/eco_judge.tcl judges it one corner a session.
puts [format "eco: worst slack %.1f ps with both corners loaded" $worst]
file rename -force $build_dir/5_4_eco.swaps.new $build_dir/5_4_eco.swaps
puts "eco: wrote [dict size $swapped] swaps to $build_dir/5_4_eco.swaps"

# Clock trees

source flow/open.tcl
open_design $build_dir/4_3_place.odb $repair_corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Take the macros' clock pins off the clock nets
# The tree builder would put the macros on a tree of their own that arrives well before the
# registers, so they get buffers of their own once the register tree is built.
set macro_clocks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    $iterm disconnect
    incr macro_clocks
  }
}
puts "cts: took $macro_clocks macro clock pins off the tree"

# Build both trees
estimate_parasitics -placement
# Dummy loads are left out, because the builder stops on their SLVT inverter (CTS-0118).
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -dont_use_dummy_load \
  -repair_clock_nets

# Balance the branches and clock the macros
set_propagated_clock [all_clocks]
source flow/clock_balance.tcl

# Clock-path slew and branch trim of the two-lane block
# Both run ahead of the axi_clk match below, so that it sees the finished core_clk tree. The SLVT
# drivers and second drivers of the slew step move their branches, and the builder's register tree
# reaches its subtrees tens of picoseconds apart, so the trim splits every branch of more than 256
# registers into its subtrees (89 branches in all) before it trims them. The derivative runs both
# steps in its own hook, and the grade holds its clock nets in its ECO stage.
if {$grade_dir eq ""} {
  source flow/cts_clock_slew.tcl
  set trim_split_sinks 256
  source flow/cts_branch_trim.tcl
}

# Order the scan chains by clock leaf
source flow/scan_order.tcl

# Measure mean insertion at the registers in ps
proc insertion {clock corner} {
  return [mean_clock_arrival $clock [corner_name $corner]]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_insertion [dict create]
set axi_insertion [dict create]
foreach corner $repair_corners {
  dict set core_insertion $corner [insertion core_clk $corner]
  dict set axi_insertion $corner [insertion axi_clk $corner]
  puts [format "cts: %s insertion core_clk %.1f ps, axi_clk %.1f ps before the delay" $corner \
    [dict get $core_insertion $corner] [dict get $axi_insertion $corner]]
}

# Delay the axi_clk root to the core_clk insertion
# The chain at the port is sized from the delay of one stage at each corner. The core_clk
# tree is not touched, so its insertion is measured once.
set port [$block findBTerm axi_clk]
set port_box [[lindex [$port getBPins] 0] getBBox]
set location [list [expr {[$port_box xMin] / double($dbu)}] [expr {$core_margin + 0.5}]]
set delays 0
proc add_delays {count} {
  global block port location clock_delay_buffer delays
  for {set index 0} {$index < $count} {incr index} {
    set name axi_clk_delay_$delays
    insert_buffer -buffer_cell $clock_delay_buffer -net [[$port getNet] getName] -location $location \
      -buffer_name $name -net_name ${name}_net
    incr delays
  }
}
proc mismatches {} {
  global repair_corners core_insertion
  estimate_parasitics -placement
  set result [dict create]
  foreach corner $repair_corners {
    dict set result $corner [expr {[dict get $core_insertion $corner] - [insertion axi_clk $corner]}]
  }
  return $result
}
# The first buffer also unloads the port's driver, so the stage delay is taken from the second.
add_delays 1
set first [mismatches]
add_delays 1
set second [mismatches]
set count 0
set best_worst 1e9
for {set candidate 0} {$candidate < 40} {incr candidate} {
  set worst 0.0
  foreach corner $repair_corners {
    set step [expr {[dict get $first $corner] - [dict get $second $corner]}]
    set worst [expr {max($worst, abs([dict get $second $corner] - $candidate * $step))}]
  }
  if {$worst < $best_worst} {
    set best_worst $worst
    set count $candidate
  }
}
add_delays $count

set final [mismatches]
set worst 0.0
foreach corner $repair_corners {
  set worst [expr {max($worst, abs([dict get $final $corner]))}]
  puts [format "cts: %s axi_clk insertion %.1f ps after %d delay buffers, %.1f ps from core_clk" $corner \
    [expr {[dict get $core_insertion $corner] - [dict get $final $corner]}] $delays [dict get $final $corner]]
}
if {$worst > $clock_match_ps} {
  error "cts: axi_clk insertion stays [format %.1f $worst] ps from core_clk's"
}

# Legalize the tree
detailed_placement

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc

# Repair setup and hold at both corners
# The scan enable is left free here, so that the shift paths into SI get their hold repair too.
unset_case_analysis [get_ports scan_en]
grade_hook cts_before_repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
grade_hook cts_after_repair
check_placement
check_supplies
set_case_analysis 0 [get_ports scan_en]

# Report timing at both corners
estimate_parasitics -placement
check_constrained
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $build_dir/5_1_cts_timing.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  >> $build_dir/5_1_cts_timing.txt
report_corners cts $repair_corners
report_cells cts

save_stage 5_1_cts

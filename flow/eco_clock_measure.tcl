# Delay chain of axi_clk, one corner a session

source flow/open.tcl
set corner $::env(ECO_CORNER)
set start $::env(ECO_START)
set spef $::env(ECO_SPEF)
foreach input [list $start $spef] {
  if {![file readable $input]} {
    error "eco: $input is missing"
  }
}
set ::clock_tree_built 1
open_design $start $corner
read_spef $spef
set block [ord::get_db_block]
puts "eco: $corner corner, [file tail $start], extracted [file tail $spef]"

# The chain: from the pin, each net with a single load that is a delay buffer of the tree stage
set chain {}
set net [[$block findBTerm axi_clk] getNet]
while 1 {
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
  if {[llength $loads] != 1} break
  set inst [[lindex $loads 0] getInst]
  if {![string match axi_clk_delay_* [$inst getName]]} break
  set out [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] end]
  lappend chain [list $inst [[lindex $loads 0] getMTerm] [$out getMTerm] [$out getNet]]
  set net [$out getNet]
}
if {[llength $chain] < 2} {
  error "eco: found [llength $chain] delay buffers at the axi_clk pin"
}

# Late rising arrival at a pin, in ps
proc arrival {pin_name} {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "eco: $pin_name has no clock arrival"
  }
  return [expr {[$path arrival] * 1e12}]
}

sta::worst_slack_cmd max
set out [open $build_dir/chain_$corner.txt.new w]
puts $out "# axi_clk delay chain at $corner on [file tail $start] with [file tail $spef], written by flow/eco_clock_measure.tcl"
puts $out "# buffer output_net arrival_in_ps arrival_out_ps"
foreach item $chain {
  lassign $item inst in_mterm out_mterm out_net
  set name [$inst getName]
  set in [arrival $name/[$in_mterm getName]]
  set at [arrival $name/[$out_mterm getName]]
  puts $out [format "buffer %s %s %.2f %.2f" $name [$out_net getName] $in $at]
  puts [format "eco: %s %s %s delay %.1f ps" $corner $name [[$inst getMaster] getName] [expr {$at - $in}]]
}

# Hold slack between the clocks, as make layout-figures reads it
proc clock_hold {from to} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "eco: no hold path from $from to $to"
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
  set slack [clock_hold $from $to]
  puts $out [format "hold %s %s %.2f" $from $to $slack]
  puts [format "eco: %s hold %s to %s %+.1f ps" $corner $from $to $slack]
}

# Mean insertion at the registers, as check-clock-insertion reads it: rising arrival midway
# between early and late, clock gates and macros left out
foreach clock {core_clk axi_clk} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -quiet [all_registers -clock $clock -edge_triggered -clock_pins]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fake* $master]} continue
    set vertex [lindex [$pin vertices] 0]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early eq "NULL" || $late eq "NULL"} {
      error "eco: [get_full_name $pin] has no clock arrival"
    }
    set sum [expr {$sum + ([$early arrival] + [$late arrival]) / 2 * 1e12}]
    incr count
  }
  if {!$count} {
    error "eco: no register found on $clock"
  }
  puts $out [format "insertion %s %.2f" $clock [expr {$sum / $count}]]
  puts [format "eco: %s %s mean insertion %.1f ps at %d registers" $corner $clock [expr {$sum / $count}] $count]
}
close $out
file rename -force $build_dir/chain_$corner.txt.new $build_dir/chain_$corner.txt
puts "eco: wrote $build_dir/chain_$corner.txt"

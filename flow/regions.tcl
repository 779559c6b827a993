# Congestion regions

source flow/open.tcl
read_db $build_dir/5_2_grt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bounding box in um of the instances that match a pattern
proc instance_box {pattern} {
  global block dbu
  set box {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set bbox [$inst getBBox]
    if {$box eq ""} {
      set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
      continue
    }
    lassign $box x1 y1 x2 y2
    set box [list [expr {min($x1, [$bbox xMin])}] [expr {min($y1, [$bbox yMin])}] \
      [expr {max($x2, [$bbox xMax])}] [expr {max($y2, [$bbox yMax])}]]
  }
  if {$box eq ""} {
    error "regions: no instance matches $pattern"
  }
  return [lmap value $box {expr {double($value) / $dbu}}]
}

# Write the die, the tap register, the spine, the lanes and each macro channel's mouth
# A mouth is the channel's width from 10 um below the macros' bottom edge to 5 um into the channel.
set output [open $build_dir/5_2_grt_regions.txt w]
set die [$block getDieArea]
puts $output [format "die 0 0 %.3f %.3f" [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
# The column selects are unnamed gates after flattening, so the spine is taken as the tap
# register and a 10 um ring around it.
set taps [instance_box {u_basis_gen.g_tap*}]
lassign $taps x1 y1 x2 y2
puts $output "tap_register $taps"
puts $output "spine [expr {$x1 - 10}] [expr {$y1 - 10}] [expr {$x2 + 10}] [expr {$y2 + 10}]"
puts $output "lanes [instance_box {g_lane*}]"
set channels {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set bbox [$blockage getBBox]
  lappend channels [list [$bbox xMin] [$bbox yMin] [$bbox xMax]]
}
set channel 0
foreach entry [lsort -integer -index 0 $channels] {
  lassign $entry x1 y1 x2
  set bottom [expr {double($y1) / $dbu}]
  puts $output [format "channel_mouth_%d %.3f %.3f %.3f %.3f" $channel [expr {double($x1) / $dbu}] \
    [expr {$bottom - 10.0}] [expr {double($x2) / $dbu}] [expr {$bottom + 5.0}]]
  incr channel
}
close $output
puts "regions: wrote [expr {$channel + 3}] regions and the die to $build_dir/5_2_grt_regions.txt"

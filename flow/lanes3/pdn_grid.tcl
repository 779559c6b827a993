# M9 pairs across the derivative's core
# The M9 pairs are the block's supply pins. As in release 1.0, the west pair's VSS strap starts 0.6 um
# inside the core's west edge and the east pair's VDD strap ends about 1.1 um inside its east edge,
# which puts a whole pair over u_gram4, the macro at the east edge. The pairs are as many as keep the
# pitch at or under release 1.0's 20.88 um, and the pitch is what spreads them evenly in between.
set m9_nominal_pitch 20.88
set m9_west_inset 0.6
set m9_east_inset 1.1
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set pair_width [expr {3 * $m9_width}]
set span [expr {$core_width - $m9_west_inset - $m9_east_inset - $pair_width}]
set m9_pairs [expr {int(ceil($span / $m9_nominal_pitch)) + 1}]
# On a 4 nm grid, so that every strap's edges stay on the manufacturing grid
set m9_pitch [expr {floor($span / ($m9_pairs - 1) / 0.004) * 0.004}]
set m9_offset [expr {$m9_west_inset + $m9_width / 2}]
set east_inset [expr {$core_width - $m9_offset - ($m9_pairs - 1) * $m9_pitch - 2.5 * $m9_width}]
puts [format "pdn: %d M9 pairs at %.3f um pitch across %.2f um, %.2f um and %.2f um inside the west and east edges" \
  $m9_pairs $m9_pitch $core_width $m9_west_inset $east_inset]

# The east macro must have a whole pair over it
set east_macro ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {$east_macro eq "" || [[$inst getBBox] xMax] > [[$east_macro getBBox] xMax]} {
    set east_macro $inst
  }
}
set pair_left [expr {[$core xMin] / double($dbu) + $m9_offset - $m9_width / 2 + ($m9_pairs - 1) * $m9_pitch}]
set box [$east_macro getBBox]
if {$pair_left < [$box xMin] / double($dbu) || $pair_left + $pair_width > [$box xMax] / double($dbu)} {
  error "pdn: the east pair at [format %.2f $pair_left] um is not over [$east_macro getName]"
}
puts [format "pdn: the east pair at %.2f um lies over %s" $pair_left [$east_macro getName]]

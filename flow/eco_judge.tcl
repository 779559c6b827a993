# ECO on the routed block: judge the result, one corner a session
#
# The sign-off times each corner in a session of its own. The port budgets count from the
# register nearest the mean clock arrival at every corner of the session (at_mean_arrival), so
# with both corners loaded a port's budget counts from another register than with one. On the
# two-lane layout of the split branch trim, flow/eco.tcl read a scan input's hold path into
# u_solver.u_fma.merge_x[20] at -0.4 ps at SS with both corners loaded, and at +11.5 ps with SS
# alone. flow/eco.tcl therefore decides its swaps with both corners loaded, and this session judges
# the database that they give at one corner, with the scan enable free as in the repairs, and fails
# on a setup, hold or slew miss.

source flow/open.tcl
set corner $::env(ECO_CORNER)
set ::clock_tree_built 1
foreach input [list $build_dir/5_4_eco.odb $build_dir/5_4_eco.spef] {
  if {![file readable $input]} {
    error "eco: $input is missing"
  }
}
open_design $build_dir/5_4_eco.odb $corner
read_spef $build_dir/5_4_eco.spef
unset_case_analysis [get_ports scan_en]

utl::teeStringBegin
report_check_types -max_slew -violators
utl::teeStringEnd
set slews [sta::max_slew_violation_count]
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "eco_judge: %s setup worst %.1f ps, hold worst %.1f ps, %d pins over their slew limit" $corner \
  $setup $hold $slews]
if {$slews > 0} {
  error "eco: $slews pins are over their slew limit at $corner"
}
if {$setup < 0 || $hold < 0} {
  error [format "eco: %s is left with %.1f ps of setup and %.1f ps of hold slack" $corner $setup $hold]
}

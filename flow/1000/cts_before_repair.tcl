# axi_clk ahead of core_clk
# Hold paths from core_clk into axi_clk lose what axi_clk arrives late, and the block must tolerate
# 15 ps of skew between its clock pins each way at FF. The placement estimate reads the core_clk tree
# 25 to 30 ps later at SS than extraction does, and the axi_clk chain about 5 ps later, so the chain at
# the axi_clk pin is shortened until axi_clk leads core_clk by axi_clk_estimate_lead on the estimate at
# SS, and is at or before it at FF.
set axi_clk_estimate_lead 20
set port_net [[$block findBTerm axi_clk] getNet]
proc axi_clk_behind {} {
  global axi_clk_estimate_lead
  set lead [mismatches]
  return [expr {[dict get $lead SS] < $axi_clk_estimate_lead || [dict get $lead FF] < 0}]
}
while {[axi_clk_behind]} {
  set first [[lindex [$port_net getITerms] 0] getInst]
  if {[llength [$port_net getITerms]] != 1 || ![string match axi_clk_delay_* [$first getName]]} {
    error "cts: axi_clk stays behind core_clk with no delay buffer left at its pin"
  }
  remove_buffers [$first getName]
  incr delays -1
}

# Report, and stop well past the insertion window
# The routed block's insertions are checked against the 30 ps window on extracted parasitics.
set final [mismatches]
foreach corner $repair_corners {
  puts [format "cts: %s axi_clk insertion %.1f ps after %d delay buffers, %.1f ps before core_clk" $corner \
    [expr {[dict get $core_insertion $corner] - [dict get $final $corner]}] $delays [dict get $final $corner]]
  if {[dict get $final $corner] > $clock_match_ps + $axi_clk_estimate_lead} {
    error "cts: axi_clk insertion is [format %.1f [dict get $final $corner]] ps before core_clk's at $corner"
  }
}

# axi_clk ahead of core_clk
# Hold paths from core_clk into axi_clk lose what axi_clk arrives late. At 1,000 ps the routed block
# kept only 3.4 ps of them at FF with axi_clk 6 ps late, against the 15 ps of skew that the block must
# tolerate between its clock pins. The delay chain at the axi_clk pin is therefore shortened until
# the mean axi_clk insertion is at or before the core_clk one at SS and FF.
set port_net [[$block findBTerm axi_clk] getNet]
while {[tcl::mathfunc::min {*}[dict values [mismatches]]] < 0} {
  set first [[lindex [$port_net getITerms] 0] getInst]
  if {[llength [$port_net getITerms]] != 1 || ![string match axi_clk_delay_* [$first getName]]} {
    error "cts: axi_clk stays after core_clk with no delay buffer left at its pin"
  }
  remove_buffers [$first getName]
  incr delays -1
}
set final [mismatches]
foreach corner $repair_corners {
  puts [format "cts: %s axi_clk insertion %.1f ps after %d delay buffers, %.1f ps before core_clk" $corner \
    [expr {[dict get $core_insertion $corner] - [dict get $final $corner]}] $delays [dict get $final $corner]]
  if {[dict get $final $corner] > $clock_match_ps} {
    error "cts: axi_clk insertion is [format %.1f [dict get $final $corner]] ps before core_clk's at $corner"
  }
}

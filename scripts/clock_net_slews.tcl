# Clock net slews

source flow/open.tcl
set ::clock_tree_built 1
open_design $::env(SLEWS_ODB) SS
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Read the extracted parasitics of a routed block, or estimate them from a global route or the placement
if {[info exists ::env(SLEWS_SPEF)] && $::env(SLEWS_SPEF) ne ""} {
  read_spef $::env(SLEWS_SPEF)
} elseif {[info exists ::env(SLEWS_ROUTE)] && $::env(SLEWS_ROUTE) eq "1"} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Write each clock net's worst pin slew at SS
set out [open $::env(SLEWS_OUT) w]
set count 0
set worst_net ""
set worst 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set slew 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  puts $out [format "%s %.2f" [$net getName] $slew]
  incr count
  if {$slew > $worst} {
    set worst $slew
    set worst_net [$net getName]
  }
}
close $out
if {!$count} {
  error "slews: no clock net in $::env(SLEWS_ODB)"
}
puts [format "slews: %d clock nets, worst %s at %.1f ps; wrote %s" $count $worst_net $worst $::env(SLEWS_OUT)]

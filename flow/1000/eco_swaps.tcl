# Clock nets near the clock-path slew limit
# The timer's slew check leaves out the constraints' 80 ps clock-path limit, so each clock net's pins
# are read here against a target a few ps under it. The driver of a net with a pin over the target
# becomes its SLVT twin, which keeps its footprint and pins, so no wire moves.
set clock_slew_target 76
set clock_swaps 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  if {$worst <= $clock_slew_target} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco: clock net [$net getName] reaches [format %.1f $worst] ps and has no driving cell"
  }
  set name [[$driver getInst] getName]
  set master [[[$driver getInst] getMaster] getName]
  if {[dict exists $swapped $name]} continue
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] || [get_lib_cells -quiet */$twin] eq ""} {
    error "eco: clock net [$net getName] reaches [format %.1f $worst] ps and its driver $name ($master) has no SLVT twin"
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
  dict set swapped $name $master
  puts $log [format "clock net %s %.2f ps against a target of %.1f ps, driven by %s" [$net getName] $worst \
    $clock_slew_target $name]
  puts $log "swap $name $master $twin"
  puts $swaps [list $name $master $twin]
  puts [format "eco: %s from %s to %s, clock net %s at %.1f ps" $name $master $twin [$net getName] $worst]
  incr clock_swaps
}
puts "eco: $clock_swaps clock net drivers swapped for a slew over $clock_slew_target ps"

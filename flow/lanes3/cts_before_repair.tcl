# Clock-path slew, branch trim and axi_clk lead

set clock_twin_moves_driver 1
source flow/cts_clock_slew.tcl

# Move registers off upper clock nets
# The builder can leave a register on a net that also drives clock buffers, a level above its
# neighbours. Such a register moves to the nearest leaf net below that net, one whose loads are all
# registers, so that a delay buffer ahead of a clock gate is never taken for a leaf buffer.
proc is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && ![regexp {^(BUF|INV|HB|ICG)} [$master getName]]}]
}
proc buffer_loads {net} {
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_register $iterm]} {
      lappend registers $iterm
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set leaf 1
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {![$load isOutputSignal] && ![is_register $load]} {
        set leaf 0
      }
    }
    if {$leaf} {
      lappend buffers $inst
    }
  }
  return [list $buffers $registers]
}
set moved_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  lassign [buffer_loads $net] buffers registers
  if {![llength $buffers] || ![llength $registers]} continue
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach buffer $buffers {
      lassign [$buffer getLocation] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    set leaf [[$best findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $leaf
    puts "cts: [[$iterm getInst] getName] from clock net [$net getName] to [$leaf getName]"
    incr moved_registers
  }
}
puts "cts: $moved_registers registers moved off upper clock nets"
if {$moved_registers} {
  route_clock_estimate
}

# Trim the branch balance on the global route
source flow/cts_branch_trim.tcl

# Take axi_clk ahead of core_clk as the grade does
# The trim and the slew fixes move the core_clk insertion, so it is measured again first, on the
# placement estimate that the lead is set on.
estimate_parasitics -placement
foreach corner $repair_corners {
  dict set core_insertion $corner [insertion core_clk $corner]
}
source flow/1000/cts_before_repair.tcl

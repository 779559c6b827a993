# Layout figures for the integration notes
# A report, not a check: it prints the slack between the two clocks, the clock trees and the hold buffers of the
# final database at one corner, with the extracted parasitics of the views. It stops on a missing input or an empty
# figure, so that no line is printed from nothing.

source flow/open.tcl
set corner $::env(FIGURES_CORNER)
set odb $::env(FIGURES_ODB)
set spef $::env(FIGURES_SPEF)
foreach input [list $odb $spef] {
  if {![file readable $input]} {
    error "figures: $input is missing"
  }
}
set ::clock_tree_built 1
open_design $odb $corner
read_spef $spef
set block [ord::get_db_block]
puts "figures: $corner corner, [file tail $odb], extracted [file tail $spef]"

# Worst setup and hold slack of the paths from one clock to the other
proc clock_slack {from to path_delay} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $path_delay \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "figures: no $path_delay path from $from to $to"
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
  puts [format "figures: %s %s to %s setup %+.1f ps, hold %+.1f ps" $corner $from $to \
    [clock_slack $from $to max] [clock_slack $from $to min]]
}

# Clock trees: walk each clock from its port through buffers, inverters and gates to the sinks
# A sink is a register, a clock gate's cell counts as a tree cell, and the depth counts the cells from the port.
proc tree {port} {
  set counts {}
  set sinks 0
  set macro_sinks 0
  set depth_max 0
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set front [list [list $net 0]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net depth
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
          incr macro_sinks
          continue
        }
        set is_tree [regexp {^(BUF|INV|HB|ICG|CKINV)} $master]
        if {!$is_tree} {
          incr sinks
          continue
        }
        dict incr counts $master
        set depth_max [expr {max($depth_max, $depth + 1)}]
        foreach o [$inst getITerms] {
          if {[$o isOutputSignal] && [$o getNet] ne "NULL"} {
            lappend next [list [$o getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
    set front $next
  }
  if {!$sinks} {
    error "figures: no register found on the tree of $port"
  }
  return [list $counts $sinks $macro_sinks $depth_max]
}
foreach port {core_clk axi_clk} {
  lassign [tree $port] counts sinks macro_sinks depth
  set cells [join [lmap {master count} [lsort -stride 2 -index 0 $counts] {format "%d %s" $count $master}] ", "]
  puts [format "figures: %s tree: %s; %d register clock pins, %d macro clock pins, at most %d cells from the pin" \
    $port $cells $sinks $macro_sinks $depth]
}

# Hold buffers by master, named by the repair that inserted them
set holds {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict incr holds [[$inst getMaster] getName]
  }
}
if {![dict size $holds]} {
  error "figures: no hold buffer found"
}
set total [tcl::mathop::+ {*}[dict values $holds]]
puts [format "figures: hold buffers %d: %s" $total \
  [join [lmap {master count} [lsort -stride 2 -index 0 $holds] {format "%d %s" $count $master}] ", "]]

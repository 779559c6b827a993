# Scan insertion

source flow/open.tcl
set scan_step $::env(SCAN_STEP)

# Follow a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

if {$scan_step eq "swap"} {
  open_design $build_dir/1_synth.v
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]

  # Replace every plain flop by its scan twin
  # A DFFHQN becomes the SDFH of its drive, which has the same QN output, so the
  # function is kept and the chains invert at every stage.
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
      error "scan: no scan twin for $master"
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }

  # Refuse flops that the chains can't take
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master] && ![string match DFFASRHQN* $master]} {
      error "scan: flop [$inst getName] ($master) has no scan twin"
    }
  }
  puts "scan: swapped $swapped flops to scan flops"
  save_stage 2_1_scan
  exit
}

open_design $build_dir/4_1_global.odb
set block [ord::get_db_block]

# Sort the scan flops by clock
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  switch $port {
    core_clk { lappend core_flops [list $inst $x $y] }
    axi_clk { lappend axi_flops [list $inst $x $y] }
    default { error "scan: [$inst getName] is clocked from '$port', not from a clock port" }
  }
}
puts "scan: [llength $core_flops] core_clk flops, [llength $axi_flops] axi_clk flops"

# Order a group of flops up its west half and down its east half
proc serpentine {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap flop [concat $west $east] {lindex $flop 0}]
}

# Cut the core flops into vertical stripes of equal count, one chain each
set chains {}
set core_chains [expr {$scan_chains - 1}]
set by_x [lsort -integer -index 1 $core_flops]
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [serpentine [lrange $by_x $first $last]]
}
lappend chains [serpentine $axi_flops]

# Stitch each chain from scan_in to scan_out
set chain 0
foreach flops $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # Replace the tie cell on the scan output
  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  $out disconnect
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $out connect $net
  puts "scan: chain $chain has [llength $flops] flops"
  incr chain
}
check_constrained

save_stage 4_2_scan

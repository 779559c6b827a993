# Scan chain trace

set odb_file $::env(SCAN_ODB)
set out_dir $::env(SCAN_DIR)
set chain_count 16
read_db $odb_file
set block [ord::get_db_block]
puts "scan: read $odb_file"

# Write the netlist without the cells that have no signal pins
set physical {}
set kit_models {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $master
  } elseif {[regexp {^(ICG|DFFASRHQN)} $master]} {
    lappend kit_models $master
  }
}
write_verilog -remove_cells $physical $out_dir/netlist.v
puts "scan: wrote $out_dir/netlist.v without [llength $physical] physical-only masters ([join $physical {, }])"

# Bind the clock gates and set-reset flops to their behavioural models
set wrappers [open $out_dir/kit_wrappers.v w]
foreach master $kit_models {
  if {[string match ICG* $master]} {
    puts $wrappers "module $master (input CLK, input ENA, input SE, output GCLK);"
    puts $wrappers "  icg_model u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
  } else {
    puts $wrappers "module $master (input CLK, input D, input RESETN, input SETN, output QN);"
    puts $wrappers "  dffasrhqn_model u_model (.CLK(CLK), .D(D), .RESETN(RESETN), .SETN(SETN), .QN(QN));"
  }
  puts $wrappers "endmodule"
}
close $wrappers
puts "scan: bound [llength $kit_models] kit masters to behavioural models ([join $kit_models {, }])"

# Sinks of a net through buffers and inverters, each with its inversion
proc sinks {net parity} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set inverts [regexp {^(INV|CKINV)} $master]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[sinks [$out getNet] [expr {$parity ^ $inverts}]]
        }
      }
    } else {
      lappend found [list $iterm $parity]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list $bterm $parity]
    }
  }
  return $found
}

# Follow each chain from scan_in through SI and QN to scan_out
set failures 0
set chained [dict create]
set hex [open $out_dir/chains.hex w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "scan: FAIL chain $chain has no connected scan_in"
    incr failures
    puts $hex 0
    continue
  }
  set net [$port getNet]
  set parity 0
  set length 0
  set ending ""
  while {1} {
    set next {}
    foreach sink [sinks $net $parity] {
      lassign $sink term sink_parity
      if {[string match *BTerm* $term]} {
        if {[string match scan_out* [$term getName]]} {
          lappend next $sink
        }
      } elseif {[[$term getMTerm] getName] eq "SI"} {
        lappend next $sink
      }
    }
    if {[llength $next] != 1} {
      set ending "[llength $next] scan inputs or scan outputs after $length flops"
      break
    }
    lassign [lindex $next 0] term parity
    if {[string match *BTerm* $term]} {
      if {[$term getName] ne "scan_out\[$chain\]"} {
        set ending "[$term getName] after $length flops"
      }
      break
    }
    set inst [$term getInst]
    set name [$inst getName]
    if {[dict exists $chained $name]} {
      set ending "$name a second time after $length flops"
      break
    }
    dict set chained $name $chain
    incr length
    set parity [expr {$parity ^ 1}]
    set net [[$inst findITerm QN] getNet]
  }
  if {$ending ne "" || $length == 0} {
    puts "scan: FAIL chain $chain from scan_in\[$chain\] reaches [expr {$ending eq "" ? "scan_out with no flop" : $ending}]"
    incr failures
    puts $hex 0
    continue
  }
  puts "scan: chain $chain has $length flops, output [expr {$parity ? "inverted" : "true"}]"
  puts $hex [format %x [expr {$length * 2 + $parity}]]
}
close $hex

# Account for every flip-flop
set outside 0
set synchronizers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master]} {
    incr synchronizers
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master] && ![dict exists $chained [$inst getName]]} {
    incr outside
    if {$outside <= 5} {
      puts "scan: FAIL flop [$inst getName] ($master) is in no chain"
    }
  }
}
puts "scan: [dict size $chained] flops in $chain_count chains, $synchronizers reset synchronizer flops outside them"
if {$outside} {
  puts "scan: FAIL $outside flops are in no chain"
  incr failures
}
if {$failures} {
  puts "scan: trace FAILED"
  exit 1
}
puts "scan: trace done"

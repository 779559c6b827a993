# Clock-tree slew at one corner and mode

source flow/platform.tcl
set odb_file $::env(CHECK_ODB)
set corner $::env(SLEW_CORNER)
set mode_sdc $::env(SLEW_SDC)
set spef $::env(SLEW_SPEF)
read_db $odb_file
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [corner_libs $corner {L SL R}] $macro_libs] {
  read_liberty $lib
}
puts "slew: $corner corner, $mode_sdc, $odb_file"

# Record each clock-path slew limit as the constraints set it
set limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global limits
  if {"-clock_path" in $args} {
    set values [lmap arg $args {if {[string match -* $arg]} continue; set arg}]
    set limit [lindex $values 0]
    foreach object [lrange $values 1 end] {
      foreach clock $object {
        dict set limits [get_name $clock] [expr {[dict exists $limits [get_name $clock]] ?
          min($limit, [dict get $limits [get_name $clock]]) : $limit}]
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $mode_sdc
if {[dict size $limits] == 0} {
  puts "slew: FAIL $mode_sdc sets no clock-path slew limit on a clock"
  exit 1
}

# Parasitics of the final layout, extracted once
# Without them the slews below count pin loads only, so the run fails but still reports them.
set failures 0
if {![file exists $spef]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
if {[file exists $spef]} {
  read_spef $spef
  puts "slew: parasitics from $spef"
} else {
  puts "slew: FAIL no parasitics were extracted, so the database is not routed"
  incr failures
}

# Pins of a clock tree, from its port through buffers, inverters and clock gates
proc tree_pins {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set pins {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} continue
      set master [[$inst getMaster] getName]
      set passes [expr {[regexp {^(BUF|HB|INV|CKINV)} $master] ||
                        ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")}]
      if {!$passes} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend pins "[$inst getName]/[[$output getMTerm] getName]"
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# Slew at every tree pin against its clock's limit
dict for {clock limit} $limits {
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] != 1} {
    puts "slew: FAIL clock $clock has [llength $sources] source pins, the trace needs one port"
    incr failures
    continue
  }
  set pins [tree_pins [get_full_name [lindex $sources 0]]]
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach name $pins {
    set pin [get_pins $name]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $limit} {
      incr over
      if {$over <= 5} {
        puts [format "slew: FAIL %s %s %.1f ps, limit %.1f ps" $clock $name $slew $limit]
      }
    }
  }
  puts [format "slew: %s %d tree pins, worst %.1f ps at %s, limit %.1f ps, %d over" $clock [llength $pins] \
    $worst $worst_pin $limit $over]
  if {[llength $pins] < 2} {
    puts "slew: FAIL the tree of $clock was not found"
    incr failures
  }
  incr failures $over
}
if {$failures} {
  puts "slew: FAILED at $corner in [file rootname [file tail $mode_sdc]]"
  exit 1
}
puts "slew: passed at $corner in [file rootname [file tail $mode_sdc]]"

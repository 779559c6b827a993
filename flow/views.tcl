# Hand-off views

source flow/open.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $build_dir/views
set ::clock_tree_built 1
set ::timing_model_view 1

# Note the widest global derates as the constraints set them
set derates {early 1.0 late 1.0}
proc note_derate {call operation} {
  global derates
  set words [lrange $call 1 end]
  set values [lsearch -all -inline -not $words -*]
  if {[llength $values] != 1} {
    return
  }
  if {"-early" in $words} {
    dict set derates early [expr {min([dict get $derates early], $values)}]
  }
  if {"-late" in $words} {
    dict set derates late [expr {max([dict get $derates late], $values)}]
  }
}
trace add execution set_timing_derate enter note_derate
open_design $build_dir/6_final.odb $corner $sdc_dir/$mode.sdc
trace remove execution set_timing_derate enter note_derate
if {[dict get $derates late] <= [dict get $derates early]} {
  error "views: the constraints set no global early and late derates"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set name [string tolower $corner]
set model [expr {$mode eq "func" ? $name : "${mode}_$name"}]

# The routed netlist, the pin order and the abstract
proc write_views_of_block {} {
  global views design fill_cells build_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Write the routed netlist without fill
  write_verilog -remove_cells [lmap master $fill_cells {string cat $master}] $views/$design.v
  puts "views: wrote $views/$design.v"

  # Write the pin order, edge by edge
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box yMin] == [$die yMin]} {
          set edge bottom
          set offset $x
        } elseif {[$box yMax] == [$die yMax]} {
          set edge top
          set offset $x
        } elseif {[$box xMin] == [$die xMin]} {
          set edge left
          set offset $y
        } elseif {[$box xMax] == [$die xMax]} {
          set edge right
          set offset $y
        } else {
          continue
        }
        lappend rows [list $edge $offset [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName]]
      }
    }
  }
  set pin_file [open $views/$design.pins w]
  puts $pin_file "edge offset_um pin direction layer"
  foreach row [lsort -index 0 [lsort -integer -index 1 $rows]] {
    lassign $row edge offset pin direction layer
    puts $pin_file [format "%s %.3f %s %s %s" $edge [expr {double($offset) / $dbu}] $pin $direction $layer]
  }
  close $pin_file
  puts "views: wrote [llength $rows] pins to $views/$design.pins"

  # Write the abstract with the top's M7 tracks free
  # The routing blockages on those tracks are the top's wires, not the block's, so they are
  # removed in this session before the abstract is written from the block's own shapes.
  set m7 [[ord::get_db_tech] findLayer M7]
  set removed 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  write_abstract_lef -bloat_factor 0 $build_dir/${design}_shapes.lef
  puts "views: wrote $build_dir/${design}_shapes.lef without the $removed M7 blockages of the top"
}

# The netlist, pin order and abstract come from the SS session of the functional mode, before
# extraction: extract_parasitics drops the router's patches from the database in memory.
if {$corner eq "SS" && $mode eq "func"} {
  write_views_of_block
}

# Extract parasitics
# ASAP7 has one set of extraction rules, so the SS and FF files carry the same values.
define_process_corner -ext_model_index 0 $name
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
if {$mode eq "func"} {
  write_spef $views/${design}_$name.spef
  read_spef $views/${design}_$name.spef
  puts "views: wrote $views/${design}_$name.spef"
}

# Write the constraints of the mode
if {$corner eq "SS"} {
  write_sdc -no_timestamp $views/${design}_$mode.sdc
  puts "views: wrote $views/${design}_$mode.sdc"
}
# Test modes get a timing model only where the configuration asks for one
if {$mode ne "func" && !([info exists ::env(VIEW_TEST_MODELS)] && $::env(VIEW_TEST_MODELS) eq "1")} {
  exit
}

# Give every input port the slew of the port driver
# The model leaves the driver's delay to the top, but an ideal edge at a port would make every
# clock-to-output arc fast at the clock ports, and every check arc at a data input was computed with
# no slew at its pins, while a top's driver gives one. SDC cannot remove a driving cell, so the
# timer's own command clears it once the slews are read.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_ports [get_full_name $source]]
  }
}
set input_ports [all_inputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $input_ports
set port_slews {}
foreach port $input_ports {
  set slews {}
  foreach side {min max} {
    foreach edge {rise fall} {
      dict set slews $side $edge [get_property $port slew_${side}_$edge]
    }
  }
  dict set port_slews [get_full_name $port] $slews
}
foreach port $input_ports {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
  dict for {side edges} [dict get $port_slews [get_full_name $port]] {
    dict for {edge slew} $edges {
      set_input_transition -$side -$edge $slew $port
    }
  }
}
foreach port $clock_ports {
  set slews [concat {*}[dict values [dict get $port_slews [get_full_name $port]]]]
  set values [lmap {edge slew} $slews {set slew}]
  puts [format "views: %s slew %.1f to %.1f ps" [get_full_name $port] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]]
}
set values {}
foreach port $input_ports {
  if {$port ni $clock_ports} {
    dict for {side edges} [dict get $port_slews [get_full_name $port]] {
      lappend values {*}[dict values $edges]
    }
  }
}
puts [format "views: %d data inputs, slew %.1f to %.1f ps" [expr {[llength $input_ports] - [llength $clock_ports]}] \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

# Write the timing model of the corner
write_timing_model -library_name ${design}_$model -cell_name $design $views/${design}_$model.lib
puts "views: wrote $views/${design}_$model.lib"

# Earliest or latest arrival of each transition at a pin, from its launching clock edge
proc transition_arrivals {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) clk_src } [$path tag] -> clock mark]} continue
      set clock [sta::find_clock $clock]
      if {$clock eq "NULL"} continue
      set time [expr {[$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
      if {[dict exists $found $transition]} {
        set time [tcl::mathfunc::$side $time [dict get $found $transition]]
      }
      dict set found $transition $time
    }
    $paths finish
  }
  return [lmap time [dict values $found] {sta::time_sta_ui $time}]
}

# Worst margin of the clocked checks behind an input, without the arrival at the port
proc input_margin {port side} {
  set worst ""
  foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_path_delay] || [$end is_unconstrained]} continue
    set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
    set margin [expr {$side eq "max" ? [$end data_required_time] - $delay : $delay - [$end data_required_time]}]
    set margin [sta::time_sta_ui $margin]
    set worst [expr {$worst eq "" ? $margin : min($worst, $margin)}]
  }
  return $worst
}

# Measure the ports with the derates, then without them as the model carries them
set clock_port_names [lmap port $clock_ports {get_full_name $port}]
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] ni $clock_port_names} {
    lappend ports [get_full_name $port]
  }
}
set timing {}
foreach analysis {derated nominal} {
  if {$analysis eq "nominal"} {
    unset_timing_derate
  }
  foreach port_name $ports {
    set port [get_ports $port_name]
    if {[get_property $port direction] eq "input"} {
      dict set timing $analysis $port_name [list [input_margin $port max] [input_margin $port min]]
    } else {
      set pin [sta::get_port_pin $port]
      dict set timing $analysis $port_name [list [transition_arrivals $pin max] [transition_arrivals $pin min]]
    }
  }
}

# Stop if no input reaches a check or no output is launched by a clock
foreach direction {input output} {
  set reached 0
  foreach port_name $ports {
    if {[get_property [get_ports $port_name] direction] eq $direction && [llength [lindex [dict get $timing derated $port_name] 0]]} {
      incr reached
    }
  }
  if {!$reached} {
    error "views: no $direction port has a clocked path to measure its guard on"
  }
}

# Write the OCV guard of each port
# write_timing_model leaves out the derates and writes the clock-to-output arcs from the max analysis
# alone. The file holds one line per port under the header 'port setup_ps hold_ps', and a top moves each
# port's max delay later by its setup guard and its min delay earlier by its hold guard.
# An input's guard is what the derates take from its worst check margin, which is (1 - early) of the
# capture insertion plus (late - 1) of the port path for setup, and the converse for hold. A top derates
# the clock-to-output arcs like any cell arc, so an output's hold guard is the early-derated arc less the
# earliest arrival, and its setup guard the latest arrival less the late-derated arc. A guard is never
# negative, so that it never loosens a budget, and it is 0 where a port reaches no clocked check.
set early [dict get $derates early]
set late [dict get $derates late]
set guard_file [open $views/${design}_${model}_ocv.txt w]
puts $guard_file "port setup_ps hold_ps"
set ranges {}
set raised {}
foreach port_name $ports {
  lassign [dict get $timing derated $port_name] derated_setup derated_hold
  lassign [dict get $timing nominal $port_name] nominal_setup nominal_hold
  if {[get_property [get_ports $port_name] direction] eq "input"} {
    set direction input
    set setup [expr {$derated_setup eq "" ? 0.0 : $nominal_setup - $derated_setup}]
    set hold [expr {$derated_hold eq "" ? 0.0 : $nominal_hold - $derated_hold}]
  } else {
    set direction output
    set setup [expr {[llength $derated_setup] ? [tcl::mathfunc::max {*}$derated_setup] - $late * [tcl::mathfunc::max {*}$nominal_setup] : 0.0}]
    set hold [expr {[llength $derated_hold] ? $early * [tcl::mathfunc::min {*}$nominal_setup] - [tcl::mathfunc::min {*}$derated_hold] : 0.0}]
  }
  foreach check {setup hold} {
    if {[set $check] < -0.05} {
      dict lappend raised $check [format "%s %.1f" $port_name [set $check]]
    }
    set $check [expr {max([set $check], 0.0)}]
  }
  puts $guard_file [format "%s %.1f %.1f" $port_name $setup $hold]
  dict lappend ranges "$direction setup" $setup
  dict lappend ranges "$direction hold" $hold
}
close $guard_file
puts [format "views: derates %s to %s, %d ports guarded" $early $late [llength $ports]]
dict for {key values} $ranges {
  puts [format "views: %s guard %.1f to %.1f ps" $key [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
dict for {check found} $raised {
  puts "views: [llength $found] $check guards below 0 written as 0: [join [lrange [lsort -real -index 1 $found] 0 4] {, }]"
}
puts "views: wrote $views/${design}_${model}_ocv.txt"

# Setup slack by path class

source flow/open.tcl
set odb_file $::env(PATHS_ODB)
set out $::env(PATHS_OUT)
if {[info exists ::env(PATHS_PROPAGATED)] && $::env(PATHS_PROPAGATED)} {
  set ::clock_tree_built 1
}
open_design $odb_file SS
set block [ord::get_db_block]

# Read the extracted parasitics of a routed block, or estimate them from the placement
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
} else {
  estimate_parasitics -placement
}
set margin [expr {[info exists ::env(PATHS_MARGIN)] ? $::env(PATHS_MARGIN) : 1000}]

proc on_macro {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_names}]
}

proc unit_of {name} {
  if {[regexp {^([^/.]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

# Class each endpoint's worst path
# A path that starts at a macro's clock pin is a macro read, one that ends at a macro's pin a macro
# write, and one with a port at either end a port path. Logic paths count under their endpoint's unit.
set classes [dict create]
set worst_paths [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  set start_port [get_property $start is_port]
  set end_port [get_property $end is_port]
  if {[on_macro $start]} {
    set class "macro_read"
  } elseif {[on_macro $end]} {
    set class "macro_write"
  } elseif {$start_port || $end_port} {
    set class "ports"
  } else {
    set class "logic:[unit_of [get_full_name $end]]"
  }
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 0 1e9]
  }
  lassign [dict get $classes $class] count failing worst
  incr count
  if {$slack < 0} {
    incr failing
  }
  if {$slack < $worst} {
    set worst $slack
    dict set worst_paths $class [list [get_full_name $start] [get_full_name $end]]
  }
  dict set classes $class [list $count $failing $worst]
}
if {![llength $paths]} {
  puts "paths: no endpoint within $margin ps of failing"
}

# Table, worst first, then each class's worst path in full
set table [open $out w]
puts $table "class endpoints_within_${margin}ps failing worst_ps start end"
set rows [lsort -real -index 3 [lmap {class figures} $classes {list $class {*}$figures}]]
foreach row $rows {
  lassign $row class count failing worst
  lassign [dict get $worst_paths $class] from to
  puts $table [format "%s %d %d %.1f %s %s" $class $count $failing $worst $from $to]
  puts [format "paths: %-24s %6d endpoints within %g ps, %5d failing, worst %7.1f ps  %s -> %s" \
    $class $count $margin $failing $worst $from $to]
}
close $table
set detail [open [file rootname $out]_paths.txt w]
foreach row $rows {
  set class [lindex $row 0]
  lassign [dict get $worst_paths $class] from to
  puts $detail "## $class"
  set from_object [expr {[string match */* $from] ? [get_pins $from] : [get_ports $from]}]
  set to_object [expr {[string match */* $to] ? [get_pins $to] : [get_ports $to]}]
  puts $detail [report_checks -path_delay max -from $from_object -to $to_object -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1]
}
close $detail

# SLVT share of the logic cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "paths: worst %.1f ps over %d endpoints within %g ps; %d cells, %.1f%% SLVT" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [llength $paths] $margin $cells [expr {100.0 * $slvt / $cells}]]

# Setup slack by path class

source flow/open.tcl
set odb_file $::env(PATHS_ODB)
set out $::env(PATHS_OUT)
if {[info exists ::env(PATHS_PROPAGATED)] && $::env(PATHS_PROPAGATED)} {
  set ::clock_tree_built 1
}
if {![file readable $odb_file]} {
  error "cannot read $odb_file"
}
open_design $odb_file SS
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no block in $odb_file"
}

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

proc instance_of {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

# Find the tap register
set tap_pattern u_basis_gen.g_tap*
set tap_cells [get_cells -quiet $tap_pattern]
if {![llength $tap_cells]} {
  error "no instance matches $tap_pattern"
}
set tap_insts [lmap cell $tap_cells {sta::sta_to_db_inst $cell}]
set unplaced 0
foreach inst $tap_insts {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced of the [llength $tap_insts] instances of $tap_pattern are not placed"
}

# Find the basis generator's registers and each lane
# Synthesis names the basis generator's output registers after the top's nets (bcast_value,
# column_value), so they are looked for by those names as well.
set spine_prefixes {u_basis_gen. bcast_value[ column_value[}

proc in_spine {name} {
  foreach prefix $::spine_prefixes {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      return 1
    }
  }
  return 0
}

set registers [all_registers -cells]
set spine_registers {}
foreach prefix $spine_prefixes {
  set found 0
  foreach cell $registers {
    if {[string equal -length [string length $prefix] $prefix [get_full_name $cell]]} {
      lappend spine_registers $cell
      incr found
    }
  }
  if {!$found} {
    error "no register name begins with $prefix"
  }
}
set lane_cells {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set cells [get_cells -quiet "g_lane\[$lane\].*"]
  if {![llength $cells]} {
    error "no instance of lane $lane matches g_lane\[$lane\].*"
  }
  lappend lane_cells $cells
}
if {[llength [get_cells -quiet "g_lane\[$lanes\].*"]]} {
  error "the database has a lane $lanes, but LANES is $lanes"
}

# Find the pipe_en register and the clock gates' enable pins
# Synthesis names the sequencer's pipe_en register after one of the net's aliases
# (g_gram[0].u_gram.pipe_en), so it is found by that name wherever it sits.
set pipe_en_pattern *.pipe_en\$*
set pipe_en_register [lsearch -all -inline -glob [lmap cell $registers {get_full_name $cell}] $pipe_en_pattern]
if {![llength $pipe_en_register]} {
  error "no register matches $pipe_en_pattern"
} elseif {[llength $pipe_en_register] > 1} {
  error "[llength $pipe_en_register] registers match $pipe_en_pattern: [join $pipe_en_register {, }]"
}
set pipe_en_register [lindex $pipe_en_register 0]
set enable_pins {}
set enable_names [dict create]
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "direction == input"] {
  if {![string match */CLK [get_full_name $pin]]} {
    lappend enable_pins $pin
    dict set enable_names [get_full_name $pin] 1
  }
}
if {![llength $enable_pins]} {
  error "no clock gate (ICG*) has an enable pin"
}

# Class each endpoint's worst path
# A path that starts at a macro's clock pin is a macro read, one that ends at a macro's pin a macro
# write, and one with a port at either end a port path. Paths from the basis generator to a lane and
# from the pipe_en register to a clock gate's enable are counted below from their own paths. Logic
# paths count under their endpoint's unit.
set classes [dict create]
set worst_paths [dict create]

proc add_path {class path} {
  global classes worst_paths margin
  set slack [get_property $path slack]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 0 1e9]
  }
  lassign [dict get $classes $class] count failing worst
  if {$slack <= $margin} {
    incr count
  }
  if {$slack < 0} {
    incr failing
  }
  if {$slack < $worst} {
    set worst $slack
    dict set worst_paths $class [list [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  dict set classes $class [list $count $failing $worst]
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[on_macro $start]} {
    set class "macro_read"
  } elseif {[on_macro $end]} {
    set class "macro_write"
  } elseif {[get_property $start is_port] || [get_property $end is_port]} {
    set class "ports"
  } elseif {[in_spine $start_name] && [regexp {^g_lane\[\d+\]\.} $end_name]} {
    continue
  } elseif {[instance_of $start_name] eq $pipe_en_register && [dict exists $enable_names $end_name]} {
    continue
  } else {
    set class "logic:[unit_of $end_name]"
  }
  add_path $class $path
}
if {![llength $paths]} {
  puts "paths: no endpoint within $margin ps of failing"
}

# Count the spine and pipe_en paths
# Each endpoint's worst path of the class counts, even where another path to it is worse, so these
# rows can share endpoints with a logic row. A class is listed even with no endpoint within the
# margin, and one without a single path fails.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set class_paths [find_timing_paths -path_delay max -from $spine_registers -to [lindex $lane_cells $lane] \
    -group_path_count 1000000 -endpoint_path_count 1]
  if {![llength $class_paths]} {
    error "no timed path from the basis generator to g_lane\[$lane\].*"
  }
  foreach path $class_paths {
    add_path "spine:lane$lane" $path
  }
}
set class_paths [find_timing_paths -path_delay max -from [get_cells $pipe_en_register] -to $enable_pins \
  -group_path_count 1000000 -endpoint_path_count 1]
if {![llength $class_paths]} {
  error "no timed path from $pipe_en_register to a clock gate's enable"
}
foreach path $class_paths {
  add_path "pipe_en" $path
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
set detail [open [file rootname $out]_paths.txt w]
foreach row $rows {
  set class [lindex $row 0]
  lassign [dict get $worst_paths $class] from to
  puts $detail "## $class"
  set from_object [expr {[string match */* $from] ? [get_pins $from] : [get_ports $from]}]
  set to_object [expr {[string match */* $to] ? [get_pins $to] : [get_ports $to]}]
  utl::redirectStringBegin
  report_checks -path_delay max -from $from_object -to $to_object -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
  puts $detail [utl::redirectStringEnd]
}
close $detail

# Measure the tap register's spread
set dbu [$block getDbUnitsPerMicron]
set boxes [lmap inst $tap_insts {$inst getBBox}]
set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set spread [format "tap register %s: %d instances in %.2f %.2f %.2f %.2f um, %.2f um wide and %.2f um high" \
  $tap_pattern [llength $tap_cells] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
  [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] [expr {double($x2 - $x1) / $dbu}] \
  [expr {double($y2 - $y1) / $dbu}]]
puts "paths: $spread"
puts $table $spread

# Measure the spine's nets to each lane
# Each lane's column nets start at its column_value registers, and the broadcast nets at bcast_value,
# which reach every lane. The length is the half perimeter of the pins that the register reaches,
# through any buffers and inverters.
set column_width 34
proc reached_box {net} {
  set box [$net getTermBBox]
  set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] || !([string match BUF* $master] || [string match INV* $master])} continue
    foreach output [[$iterm getInst] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      lassign [reached_box [$output getNet]] x1 y1 x2 y2
      lassign $box u1 v1 u2 v2
      set box [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
    }
  }
  return $box
}
set longest [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^column_value\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    set kind "lane[expr {$index / $column_width}] column"
  } elseif {[regexp {^bcast_value\\?\[[0-9]+\\?\]} [$inst getName]]} {
    set kind "broadcast"
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [reached_box [$iterm getNet]] x1 y1 x2 y2
    set length [expr {double($x2 - $x1 + $y2 - $y1) / $dbu}]
    if {![dict exists $longest $kind] || $length > [dict get $longest $kind]} {
      dict set longest $kind $length
    }
  }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {![dict exists $longest "lane$lane column"]} {
    error "no column_value register of lane $lane found"
  }
}
if {![dict exists $longest broadcast]} {
  error "no bcast_value register found"
}
foreach kind [lsort [dict keys $longest]] {
  set line [format "spine nets: %s longest %.1f um" $kind [dict get $longest $kind]]
  puts "paths: $line"
  puts $table $line
}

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
set share [format "worst %.1f ps over %d endpoints within %g ps; %d cells, %.1f%% SLVT" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [llength $paths] $margin $cells [expr {100.0 * $slvt / $cells}]]
puts "paths: $share"
puts $table $share
close $table

# Macro placement

source flow/open.tcl
open_design $build_dir/2_2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the macros by master
set found [dict create $capture_master {} $gram_master {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $found $master]} {
    dict lappend found $master [$inst getName]
  }
}
set captures [dict get $found $capture_master]
set grams [lsort -dictionary [dict get $found $gram_master]]
if {[llength $captures] != 4 || [llength $grams] != 5} {
  error "macros: expected 4 capture and 5 Gram macros, found [llength $captures] and [llength $grams]"
}

# Pair the captures by kind, references to the west
set references [lsort -dictionary [lsearch -all -inline $captures *ref*]]
set observations [lsort -dictionary [lsearch -all -inline $captures *obs*]]
set groups [list \
  [list $references $capture_channel] \
  [list $observations $capture_channel] \
  [list [lrange $grams 0 1] $gram_channel] \
  [list [lrange $grams 2 3] $gram_channel] \
  [list [lrange $grams 4 4] $gram_channel]]

# Spread the groups from the west strip to the east edge
# A pair takes two macro widths and its channel. The odd macro faces west across a
# channel of its own, so it takes one width and a channel. The space left is shared
# equally between the four gaps, which the backs of neighbouring groups face.
set macro_width [expr {[[[ord::get_db] findMaster $capture_master] getWidth] / double($dbu)}]
set row_width 0.0
foreach group $groups {
  lassign $group names channel
  set row_width [expr {$row_width + [llength $names] * $macro_width + $channel}]
}
set core_width [expr {$core_right - $core_left}]
set west_strip [expr {round($west_strip_fraction * $core_width / $site_width) * $site_width}]
set row_start [expr {$core_left + $west_strip}]
set gap [expr {($core_right - $row_start - $row_width) / ([llength $groups] - 1)}]
if {$gap < 2 * $macro_halo} {
  error "macros: the row needs [format %.1f $row_width] um east of the west strip, which leaves gaps of [format %.2f $gap] um"
}
puts [format "macros: west strip %.2f um, row %.2f um, gaps %.2f um" $west_strip $row_width $gap]

# Place each group with its top on the core's top edge
# The macros' pins lie on their west edge, so the west macro of a pair is mirrored to face its partner.
set x $row_start
foreach group $groups {
  lassign $group names channel
  set height [expr {[[[$block findInst [lindex $names 0]] getMaster] getHeight] / double($dbu)}]
  set y [expr {$core_top - $height}]
  if {[llength $names] == 2} {
    place_macro -macro_name [lindex $names 0] -location [list $x $y] -orientation MY
    set channel_left [expr {$x + $macro_width}]
    place_macro -macro_name [lindex $names 1] -location [list [expr {$channel_left + $channel}] $y] -orientation R0
  } else {
    set channel_left $x
    place_macro -macro_name [lindex $names 0] -location [list [expr {$x + $channel}] $y] -orientation R0
  }

  # Keep the pin channel for the macros' nets and hold buffers
  create_blockage -soft -region [list $channel_left [expr {$y - $macro_halo}] [expr {$channel_left + $channel}] $core_top]
  puts [format "macros: %s at x %.2f, channel %.1f um" [join $names ", "] $x $channel]
  set x [expr {$x + [llength $names] * $macro_width + $channel + $gap}]
}
grade_hook macros

# Fix the macros and check that they lie in the core, on the grid and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach name [concat $captures $grams] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "macros: $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macros: $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      error "macros: $name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Cut the rows around the macros and add tap cells
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_3_macros

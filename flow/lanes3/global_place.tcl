# Tap register array

# Place the tap register's flops as a fixed array before global placement
# At two lanes the placer spread the tap register over 87 um of width against the planned 27 um, which
# lengthened every column-select and broadcast net, and the placer's fence regions diverge here
# (GPL-0307). The 1,024 flops are therefore placed by bit: the 32 taps of one bit sit together, next
# to the next bit's, so that each bit's shift chain and its four one-hot selects (three lanes and the
# broadcast) stay local. Flops take every other row, and the free rows between them take the selects.
set tap_pattern {u_basis_gen\.g_tap\\?\[([0-9]+)\\?\]\.column\\?\[([0-9]+)\\?\]}
set taps_per_row 20
# Room between the capture macros' bottom edge and the array for the basis generator's read path
set tap_array_gap 15.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Order the flops by bit, then by tap
set taps {}
foreach inst [$block getInsts] {
  if {![regexp "^$tap_pattern" [$inst getName] -> gate index]} continue
  set bit [expr {$index % 32}]
  set tap [expr {4 * ($index / 32) + $gate}]
  lappend taps [list $bit $tap $inst]
}
if {[llength $taps] != 1024} {
  error "lanes3: [llength $taps] tap register flops found, against 1,024"
}
set taps [lsort -integer -index 0 [lsort -integer -index 1 $taps]]

# Find the capture macros' span and bottom edge
set capture_left 1e9
set capture_right -1e9
set capture_bottom 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $capture_master} continue
  set box [$inst getBBox]
  set capture_left [expr {min($capture_left, [$box xMin])}]
  set capture_right [expr {max($capture_right, [$box xMax])}]
  set capture_bottom [expr {min($capture_bottom, [$box yMin])}]
}
if {$capture_left > $capture_right} {
  error "lanes3: no $capture_master macro found"
}

# Size the array and centre it below the capture macros
set flop_width [[[lindex $taps 0 2] getMaster] getWidth]
set site [expr {round($site_width * $dbu)}]
set row_pitch [expr {round($row_height * $dbu)}]
set flop_rows [expr {(1024 + $taps_per_row - 1) / $taps_per_row}]
set width [expr {$taps_per_row * $flop_width}]
set height [expr {2 * $flop_rows * $row_pitch}]
set left [expr {[$core xMin] + (($capture_left + $capture_right - $width) / 2 - [$core xMin]) / $site * $site}]
set top [expr {[$core yMin] + ($capture_bottom - round($tap_array_gap * $dbu) - [$core yMin]) / $row_pitch * $row_pitch}]
set bottom [expr {$top - $height}]

# Rows of the array, with their orientation, and the fixed cells in them
set rows [dict create]
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= $bottom && $y < $top && ($y - $bottom) % (2 * $row_pitch) == 0} {
    dict set rows $y [list [$row getOrient] {}]
  }
}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  dict for {y entry} $rows {
    if {[$box yMin] < $y + $row_pitch && [$box yMax] > $y && [$box xMax] > $left && [$box xMin] < $left + 2 * $width} {
      lassign $entry orient blocked
      lappend blocked [list [$box xMin] [$box xMax]]
      dict set rows $y [list $orient $blocked]
    }
  }
}
if {[dict size $rows] < $flop_rows} {
  error "lanes3: the array needs $flop_rows rows and finds [dict size $rows]"
}

# Fill each row from the west, stepping over fixed cells such as the tap cells
set placed 0
set right $left
foreach y [lsort -integer -decreasing [dict keys $rows]] {
  lassign [dict get $rows $y] orient blocked
  set blocked [lsort -integer -index 0 $blocked]
  set x $left
  for {set slot 0} {$slot < $taps_per_row && $placed < 1024} {incr slot} {
    foreach span $blocked {
      lassign $span x1 x2
      if {$x < $x2 && $x + $flop_width > $x1} {
        set x [expr {$x2 + ($site - ($x2 - [$core xMin]) % $site) % $site}]
      }
    }
    set inst [lindex $taps $placed 2]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set right [expr {max($right, $x + $flop_width)}]
    set x [expr {$x + $flop_width}]
    incr placed
  }
}
if {$placed != 1024} {
  error "lanes3: placed $placed of 1,024 tap register flops"
}
puts [format "lanes3: tap register of 1,024 flops in %d rows, %.2f to %.2f um by %.2f to %.2f um (%.2f x %.2f um)" \
  $flop_rows [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] [expr {$bottom / double($dbu)}] \
  [expr {$top / double($dbu)}] [expr {($right - $left) / double($dbu)}] [expr {$height / double($dbu)}]]

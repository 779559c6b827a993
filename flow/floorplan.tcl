# Floorplan

source flow/open.tcl
open_design $build_dir/2_1_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core at the starting utilization and aspect ratio
# The width is the ideal one in whole sites. The height is the whole number of rows nearest
# the ideal that puts the core's top edge on the M4 grid: the macros' tops are flush with
# that edge, and both macro heights are whole multiples of the M4 pitch, so their M4 pins
# then fall on the tracks. The grid repeats every eight rows, so the height is off by at
# most four rows, which moves utilization and aspect ratio by under 1%.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set ideal_height [expr {sqrt($core_area / $aspect_ratio)}]
set sites [expr {round($aspect_ratio * $ideal_height / $site_width)}]
set core_width [expr {$sites * $site_width}]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set margin [expr {round($core_margin * $dbu)}]
set pitch [expr {round($row_height * $dbu)}]
set rows 0
for {set offset 0} {$rows == 0} {incr offset} {
  foreach candidate [list [expr {round($ideal_height / $row_height) - $offset}] [expr {round($ideal_height / $row_height) + $offset}]] {
    if {$rows == 0 && ($margin + $candidate * $pitch) % $m4_pitch == 0} {
      set rows $candidate
    }
  }
}
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core at %.0f%% %.2f x %.2f um (%d rows)" \
  $cell_area $macro_area [expr {100 * $core_utilization}] $core_width $core_height $rows]

# Keep the released outline of this lane count
if {![dict exists $released_outline $::env(LANES)]} {
  error "floorplan: no released outline for LANES=$::env(LANES)"
}
lassign [dict get $released_outline $::env(LANES)] sites rows
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: released core %.2f x %.2f um (%d rows), starting utilization %.2f%%" \
  $core_width $core_height $rows [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Or keep a released layout's core, where one is named
set released [outline_source]
if {$released ne ""} {
  set released_core [$released getCoreArea]
  set released_dbu [$released getDbUnitsPerMicron]
  if {[$released_core xMin] != $margin || [$released_core yMin] != $margin} {
    error "floorplan: $::env(FLOORPLAN_FROM) has another core margin"
  }
  set core_width [expr {[$released_core dx] / double($released_dbu)}]
  set core_height [expr {[$released_core dy] / double($released_dbu)}]
  set rows [expr {round($core_height / $row_height)}]
  puts [format "floorplan: core %.2f x %.2f um (%d rows) of %s, starting utilization %.2f%%" \
    $core_width $core_height $rows $::env(FLOORPLAN_FROM) \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}

# Create the die, rows and tracks
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Block the top's M7 tracks
# Each obstruction is one minimum-width wire on the track, over the whole die height.
set m7 [[ord::get_db_tech] findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set top [expr {round($die_height * $dbu)}]
set tracks [[$block findTrackGrid $m7] getGridX]
set blocked 0
for {set index 0} {$index < [llength $tracks]} {incr index $m7_top_period} {
  set x [lindex $tracks $index]
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] 0 [expr {$x + $half_width}] $top
  incr blocked
}
puts "floorplan: blocked $blocked of [llength $tracks] M7 tracks for the top"

save_stage 2_2_floorplan

# Power grid

source flow/open.tcl
open_design $build_dir/2_4_pins.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid
# The M6 straps lie directly under the M8 straps, with the same pitch, width and
# offset, so that the two are joined by via stacks alone and no M7 strap is drawn.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_width -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid: their supply pins are M4 bars, met by the M5 straps
define_pdn_grid -name macros -macro -default -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Free M7 tracks, those without the top's obstruction
set m7 [$tech findLayer M7]
set blocked [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set free_tracks [lmap x [[$block findTrackGrid $m7] getGridX] {
  if {[dict exists $blocked $x]} continue
  set x
}]

# Join each M6 strap to the M8 strap above it by via stacks on free M7 tracks
# A stack is VIA67 and VIA78 on one point, with an M7 landing of minimum width that is
# long enough for the layer's minimum area (half of area over width each way).
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set half_width [expr {[$m7 getWidth] / 2}]
set landing [expr {int(ceil([$m7 getArea] * $dbu * $dbu / [$m7 getWidth] / 2.0))}]
set pitch [expr {round($stack_pitch * $dbu)}]
set stacks 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m6_straps {}
  set m8_straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      switch [[$box getTechLayer] getName] {
        M6 { lappend m6_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        M8 { lappend m8_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach lower $m6_straps {
    lassign $lower x1 y1 x2 y2
    foreach upper $m8_straps {
      lassign $upper u1 v1 u2 v2
      if {$v1 != $y1 || $v2 != $y2} continue
      set left [expr {max($x1, $u1) + $pitch / 2}]
      set right [expr {min($x2, $u2) - $pitch / 2}]
      set y [expr {($y1 + $y2) / 2}]
      set next $left
      foreach x $free_tracks {
        if {$x < $next || $x > $right} continue
        odb::dbSBox_create $swire $via67 $x $y STRIPE
        odb::dbSBox_create $swire $via78 $x $y STRIPE
        odb::dbSBox_create $swire $m7 [expr {$x - $half_width}] [expr {$y - $landing}] \
          [expr {$x + $half_width}] [expr {$y + $landing}] STRIPE
        set next [expr {$x + $pitch}]
        incr stacks
      }
    }
  }
}
puts "pdn: [llength $free_tracks] free M7 tracks, $stacks via stacks from M6 to M8"

check_supplies

save_stage 3_pdn

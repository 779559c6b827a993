# Top floorplan around one dpd

source flow/settings.tcl
set views $::env(TOP_VIEWS)
set work $::env(TOP_WORK)
set_thread_count [expr {min($threads, 4)}]
set findings 0
puts "top: floorplan session on $views/$design.lef"

# Count and print one finding
proc finding {text} {
  global findings
  incr findings
  puts "top: FAIL $text"
}

# Least common multiple of integers
proc lcm {args} {
  set result 1
  foreach value $args {
    set a $result
    set b $value
    while {$b} {
      lassign [list $b [expr {$a % $b}]] a b
    }
    set result [expr {$result / $a * $value}]
  }
  return $result
}

# Read the kit and the abstract
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $views/$design.lef]] {
  read_lef $lef
}
read_verilog $work/${design}_top.v
link_design ${design}_top
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [$db findMaster $design]
set inst [$block findInst u_$design]
set width [$master getWidth]
set height [$master getHeight]
puts [format "top: %s is %.3f x %.3f um" $design [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# Find the origin step on the site, pin and M7 grids
foreach lib [$db getLibs] {
  if {[set row_site [$lib findSite $site]] ne "NULL"} break
}
set pitch_m4 [[$tech findLayer M4] getPitch]
set pitch_m5 [[$tech findLayer M5] getPitch]
set m7 [$tech findLayer M7]
set pitch_m7 [$m7 getPitch]
set step_x [lcm [$row_site getWidth] $pitch_m5 $pitch_m7]
set step_y [lcm [$row_site getHeight] $pitch_m4]
set origin_x [expr {$step_x * int(ceil(10.0 * $dbu / $step_x))}]
set origin_y [expr {$step_y * int(ceil(10.0 * $dbu / $step_y))}]
puts [format "top: instance origins step by %.3f um in x and %.3f um in y" \
  [expr {double($step_x) / $dbu}] [expr {double($step_y) / $dbu}]]

# Build the top with the block at an origin on that grid
set die_x [expr {double(2 * $origin_x + $width) / $dbu}]
set die_y [expr {double(2 * $origin_y + $height) / $dbu}]
initialize_floorplan -site $site -die_area [list 0 0 $die_x $die_y] -core_area [list 0 0 $die_x $die_y]
source $platform_dir/openRoad/make_tracks.tcl
$inst setOrient R0
$inst setLocation $origin_x $origin_y
$inst setPlacementStatus FIRM
puts [format "top: u_%s placed R0 at %.3f %.3f um in a %.3f x %.3f um top" $design \
  [expr {double($origin_x) / $dbu}] [expr {double($origin_y) / $dbu}] $die_x $die_y]

# Read the ports of the netlist and the pin order
set ports {}
foreach line [split [string trim [exec cat $work/ports.txt]] "\n"] {
  dict set ports [lindex $line 0] [lindex $line 1]
}
set pin_order {}
set pin_file [open $views/$design.pins]
gets $pin_file header
while {[gets $pin_file line] >= 0} {
  lassign $line edge offset pin direction layer
  dict set pin_order $pin [list $edge $layer]
}
close $pin_file

# Compare each port with its LEF pin and its line of the pin order
set checked 0
set layers {}
foreach port [dict keys $ports] {
  set mterm [$master findMTerm $port]
  if {$mterm eq "NULL"} {
    finding "port $port of the netlist is no pin of the LEF"
    continue
  }
  if {![dict exists $pin_order $port]} {
    finding "port $port of the netlist is not in the pin order"
    continue
  }
  lassign [dict get $pin_order $port] order_edge order_layer
  if {[string tolower [$mterm getIoType]] ne [dict get $ports $port]} {
    finding "pin $port is [string tolower [$mterm getIoType]] in the LEF and [dict get $ports $port] in the netlist"
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      dict incr layers $layer
      if {[$box yMin] == 0} {
        set edge bottom
      } elseif {[$box yMax] == $height} {
        set edge top
      } elseif {[$box xMin] == 0} {
        set edge left
      } elseif {[$box xMax] == $width} {
        set edge right
      } else {
        set edge inside
      }
      if {$layer ne $order_layer || $edge ne $order_edge} {
        finding "pin $port is on $layer at the $edge edge in the LEF, the pin order gives $order_layer at the $order_edge edge"
      }
    }
  }
  incr checked
}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND} && ![dict exists $ports [$mterm getName]]} {
    finding "LEF pin [$mterm getName] is no port of the netlist"
  }
}
puts "top: $checked of [dict size $ports] ports are LEF pins as the pin order gives them ([join [lmap {layer count} $layers {string cat "$count on $layer"}] {, }])"

# Side of the instance that each pin touches in the top, as the specification names them
proc pin_sides {} {
  global inst
  set bounds [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {[$box yMin] == [$bounds yMin]} {
      set side south
    } elseif {[$box yMax] == [$bounds yMax]} {
      set side north
    } elseif {[$box xMin] == [$bounds xMin]} {
      set side west
    } elseif {[$box xMax] == [$bounds xMax]} {
      set side east
    } else {
      set side inside
    }
    dict set sides [[$iterm getMTerm] getName] $side
  }
  return $sides
}

# Pin edges of the specification: streams west, coefficient port east, the rest south
proc wanted_side {pin} {
  if {[string match s_axis_* $pin]} {
    return west
  }
  if {[string match coef_* $pin]} {
    return east
  }
  return south
}

# Check the pin edges and the pin tracks at R0
set sides [pin_sides]
set off_edge 0
set off_grid 0
foreach iterm [$inst getITerms] {
  if {[$iterm getSigType] in {POWER GROUND}} continue
  set pin [[$iterm getMTerm] getName]
  set side [dict get $sides $pin]
  if {$side ne [wanted_side $pin]} {
    incr off_edge
    finding "pin $pin is on the $side side of u_$design at R0, the specification puts it [wanted_side $pin]"
  }
  set box [$iterm getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set tracks [$grid getGridY]
  } else {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set tracks [$grid getGridX]
  }
  if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
    incr off_grid
    finding "pin $pin on [$layer getName] is off the top's tracks at R0"
  }
}
puts "top: at R0, [expr {[dict size $sides] - $off_edge}] of [dict size $sides] pins are on their specified edges and [expr {[dict size $sides] - $off_grid}] on the top's tracks"

# Free M7 tracks of the block in the top
# The block's M7 tracks come from the same platform grid from its own origin, so its free tracks
# are every third one of that pattern, starting with the first.
set top_tracks [[$block findTrackGrid $m7] getGridX]
set track_offset [lindex $top_tracks 0]
set track_pitch [expr {[lindex $top_tracks 1] - $track_offset}]
set half [expr {[$m7 getWidth] / 2}]
set free {}
for {set x $track_offset} {$x + $half <= $width} {incr x [expr {$m7_top_period * $track_pitch}]} {
  lappend free $x
}
set bounds [$inst getBBox]
set unaligned 0
foreach x $free {
  if {[lsearch -exact -integer -sorted $top_tracks [expr {[$bounds xMin] + $x}]] < 0} {
    incr unaligned
  }
}
if {$unaligned} {
  finding "$unaligned of [llength $free] free M7 tracks of the block are off the top's M7 grid at R0"
}

# Check the block's M7 shapes against the free tracks
# A shape must keep the layer's spacing from a minimum-width wire on a free track, and a shape wider
# than the minimum needs the wider spacing of the spacing table.
set shapes {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq $m7} {
    lappend shapes [list obstruction [$box xMin] [$box xMax] [$box yMin]]
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $m7} {
        lappend shapes [list "pin [$mterm getName]" [$box xMin] [$box xMax] [$box yMin]]
      }
    }
  }
}
set blocking 0
foreach shape $shapes {
  lassign $shape what x0 x1 y0
  set spacing [$m7 getSpacing [expr {$x1 - $x0}]]
  set index [lsearch -integer -sorted -bisect $free [expr {$x1 + $spacing + $half}]]
  for {} {$index >= 0} {incr index -1} {
    set track [lindex $free $index]
    if {$track + $half + $spacing <= $x0} break
    if {$track - $half - $spacing < $x1} {
      incr blocking
      if {$blocking <= 10} {
        finding [format "M7 %s at x %.3f to %.3f um, y %.3f um in the block is on or too near the free track at x %.3f um" \
          $what [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($track) / $dbu}]]
      }
    }
  }
}
puts [format "top: %d free M7 tracks, pitch %.3f um, on the top's grid at R0; %d M7 shapes of the LEF, %d on or too near them" \
  [llength $free] [expr {double($m7_top_period * $track_pitch) / $dbu}] [llength $shapes] $blocking]

# Try the mirrored placements
# They are reported, not failed: the specification's edges allow R0 only.
$inst setPlacementStatus PLACED
foreach orient {MX MY} {
  $inst setOrient $orient
  $inst setLocation $origin_x $origin_y
  set bounds [$inst getBBox]
  set moved 0
  dict for {pin side} [pin_sides] {
    if {$side ne [wanted_side $pin]} {
      incr moved
    }
  }
  set unaligned 0
  foreach x $free {
    set top_x [expr {$orient eq "MY" ? [$bounds xMax] - $x : [$bounds xMin] + $x}]
    if {[lsearch -exact -integer -sorted $top_tracks $top_x] < 0} {
      incr unaligned
    }
  }
  puts "top: $orient moves $moved of [dict size $sides] pins off their specified edges, and leaves $unaligned of [llength $free] free M7 tracks off the top's grid"
}
$inst setOrient R0
$inst setLocation $origin_x $origin_y
$inst setPlacementStatus FIRM

if {$findings} {
  puts "top: floorplan FAILED with $findings findings"
  exit 1
}
puts "top: floorplan passed"

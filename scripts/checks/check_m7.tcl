# Free M7 tracks

set odb_file $::env(CHECK_ODB)
if {![file exists $odb_file]} {
  puts "m7: FAIL database $odb_file is missing"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "m7: read $odb_file"

# Tracks of the top: every third M7 track, starting with the first
set top_period 3
set m7 [$tech findLayer M7]
set width [$m7 getWidth]
set half [expr {$width / 2}]
set tracks [[$block findTrackGrid $m7] getGridX]
set owned {}
set free {}
for {set index 0} {$index < [llength $tracks]} {incr index} {
  if {$index % $top_period == 0} {
    lappend owned [lindex $tracks $index]
  } else {
    lappend free [lindex $tracks $index]
  }
}
puts "m7: [llength $owned] of [llength $tracks] M7 tracks belong to the top, wire width $width nm"

# Owned track that a span from x0 to x1 covers, or an empty string
proc owned_track {x0 x1} {
  global owned half
  set index [lsearch -integer -sorted -bisect $owned [expr {$x1 + $half}]]
  for {} {$index >= 0} {incr index -1} {
    set track [lindex $owned $index]
    if {$track + $half <= $x0} {
      return ""
    }
    if {$track - $half < $x1} {
      return $track
    }
  }
  return ""
}

# Boxes of a via on one layer, placed at x y
proc via_boxes {via layer x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# M7 boxes of a routed wire, shape by shape
proc wire_boxes {wire} {
  global m7
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set boxes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        lassign [$shape getViaXY] x y
        lappend boxes {*}[via_boxes $via $m7 $x $y]
      } elseif {[$shape getTechLayer] eq $m7} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

# Signal wires and pins
set signal_shapes 0
set signal_nets 0
set signal_hits 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  } else {
    set boxes [wire_boxes $wire]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $m7} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {[llength $boxes]} {
    incr signal_nets
  }
  foreach box $boxes {
    incr signal_shapes
    lassign $box x0 y0 x1 y1
    set track [owned_track $x0 $x1]
    if {$track ne ""} {
      incr signal_hits
      if {$signal_hits <= 5} {
        puts [format "m7: FAIL net %s covers the top's track at x = %.3f um (%.3f to %.3f um, y %.3f to %.3f um)" \
          [$net getName] [expr {$track / 1000.0}] [expr {$x0 / 1000.0}] [expr {$x1 / 1000.0}] \
          [expr {$y0 / 1000.0}] [expr {$y1 / 1000.0}]]
      }
    }
  }
}
puts "m7: $signal_shapes signal shapes on M7 in $signal_nets nets, $signal_hits on the top's tracks"

# Supply metal: wires and via landings of minimum width on free tracks
set supply_shapes 0
set supply_bad 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lassign [$box getViaXY] x y
        set shapes [via_boxes $via $m7 $x $y]
      } elseif {[$box getTechLayer] eq $m7} {
        set shapes [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      } else {
        continue
      }
      foreach shape $shapes {
        incr supply_shapes
        lassign $shape x0 y0 x1 y1
        set centre [expr {($x0 + $x1) / 2}]
        set problem ""
        if {$x1 - $x0 != $width} {
          set problem "is [expr {$x1 - $x0}] nm wide"
        } elseif {[lsearch -exact -integer -sorted $free $centre] < 0} {
          set problem "is not centred on a free track"
        } elseif {[owned_track $x0 $x1] ne ""} {
          set problem "covers a track of the top"
        }
        if {$problem ne ""} {
          incr supply_bad
          if {$supply_bad <= 5} {
            puts [format "m7: FAIL %s metal at x %.3f to %.3f um, y %.3f um %s" [$net getName] \
              [expr {$x0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y0 / 1000.0}] $problem]
          }
        }
      }
    }
  }
}
puts "m7: $supply_shapes supply shapes on M7, $supply_bad wide or off the free tracks"

if {$unrouted} {
  puts "m7: FAIL $unrouted signal nets have no routed wire, so the database is not routed"
}
if {$unrouted || $signal_hits || $supply_bad} {
  puts "m7: FAILED"
  exit 1
}
puts "m7: PASSED"

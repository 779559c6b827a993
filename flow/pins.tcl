# Pin placement

source flow/open.tcl
open_design $build_dir/2_3_macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Names of the ports that match a pattern, bits in order
proc port_names {pattern} {
  set names [lmap bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set name
  }]
  if {![llength $names]} {
    error "pins: no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Edge span between two fractions of its length
proc span {edge from to} {
  global die_width die_height
  set length [expr {$edge in {bottom top} ? $die_width : $die_height}]
  return [format "%s:%.2f-%.2f" $edge [expr {$from * $length}] [expr {$to * $length}]]
}

# Streams on the west edge, references to the north next to their macros
set_io_pin_constraint -pin_names [port_names s_axis_ref1*] -region [span left 0.75 0.98] -group -order
set_io_pin_constraint -pin_names [port_names s_axis_ref2*] -region [span left 0.50 0.73] -group -order
set_io_pin_constraint -pin_names [port_names s_axis_obs*] -region [span left 0.05 0.45] -group -order

# Coefficient port on the east edge, below the Gram macros
set gram_bottom $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $gram_master} {
    set gram_bottom [expr {min($gram_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set coef_top [expr {($gram_bottom - 2 * $macro_halo) / $die_height}]
set_io_pin_constraint -pin_names [port_names coef_*] -region [span right 0.05 $coef_top] -group -order

# Scan, clocks, resets and AXI4-Lite on the south edge, clocks in the middle
set_io_pin_constraint -pin_names [concat [port_names scan_in*] [port_names scan_out*] scan_en] -region [span bottom 0.05 0.40]
set_io_pin_constraint -pin_names {core_rst_n core_clk axi_clk axi_rst_n} -region [span bottom 0.46 0.52] -group -order
set_io_pin_constraint -pin_names [port_names s_axi_*] -region [span bottom 0.56 0.95]

# Or copy each pin of a released layout, where one is named
set released [outline_source]
if {$released eq ""} {
  if {![info exists ::env(PINS_FROM)] || $::env(PINS_FROM) eq ""} {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
  }
} else {
  set source_names [lsort [lmap bterm [$released getBTerms] {$bterm getName}]]
  set names [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
  if {$source_names ne $names} {
    error "pins: the ports differ from those of $::env(FLOORPLAN_FROM)"
  }
  set tech [ord::get_db_tech]
  foreach source_bterm [$released getBTerms] {
    set bterm [$block findBTerm [$source_bterm getName]]
    foreach source_pin [$source_bterm getBPins] {
      set pin [odb::dbBPin_create $bterm]
      foreach box [$source_pin getBoxes] {
        odb::dbBox_create $pin [$tech findLayer [[$box getTechLayer] getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      $pin setPlacementStatus [$source_pin getPlacementStatus]
    }
  }
  puts "pins: copied the pins of $::env(FLOORPLAN_FROM)"
}

# Or carry a released layout's pins to this outline, where PINS_FROM names one: each pin stays on its
# edge at the same fraction of the edge's length, moved to the nearest track of its layer, so that each
# edge keeps the released order
if {$released eq "" && [info exists ::env(PINS_FROM)] && $::env(PINS_FROM) ne ""} {
  set source_db [odb::dbDatabase_create]
  odb::read_db $source_db $::env(PINS_FROM)
  set source_block [[$source_db getChip] getBlock]
  set source_names [lsort [lmap bterm [$source_block getBTerms] {$bterm getName}]]
  set names [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
  if {$source_names ne $names} {
    error "pins: the ports differ from those of $::env(PINS_FROM)"
  }
  if {[$source_block getDbUnitsPerMicron] != $dbu} {
    error "pins: $::env(PINS_FROM) has another database unit"
  }
  set source_die [$source_block getDieArea]
  set source_width [$source_die xMax]
  set source_height [$source_die yMax]
  set width [$die xMax]
  set height [$die yMax]
  set tech [ord::get_db_tech]
  set on_edge [dict create]
  foreach source_bterm [$source_block getBTerms] {
    set name [$source_bterm getName]
    set source_pins [$source_bterm getBPins]
    if {[llength $source_pins] != 1 || [llength [[lindex $source_pins 0] getBoxes]] != 1} {
      error "pins: $name has other than one pin shape in $::env(PINS_FROM)"
    }
    set source_pin [lindex $source_pins 0]
    set box [lindex [$source_pin getBoxes] 0]
    set layer [$tech findLayer [[$box getTechLayer] getName]]
    set grid [$block findTrackGrid $layer]
    set dx [$box getDX]
    set dy [$box getDY]
    if {[$box xMin] == 0 || [$box xMax] == $source_width} {
      set edge [expr {[$box xMin] == 0 ? "left" : "right"}]
      set fraction [expr {([$box yMin] + [$box yMax]) / 2.0 / $source_height}]
      set tracks [$grid getGridY]
      set length $height
    } elseif {[$box yMin] == 0 || [$box yMax] == $source_height} {
      set edge [expr {[$box yMin] == 0 ? "bottom" : "top"}]
      set fraction [expr {([$box xMin] + [$box xMax]) / 2.0 / $source_width}]
      set tracks [$grid getGridX]
      set length $width
    } else {
      error "pins: $name lies on no edge of $::env(PINS_FROM)"
    }
    # Nearest track of the pin's layer to the same fraction of the new edge
    set target [expr {$fraction * $length}]
    set centre [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $target) < abs($centre - $target)} {
        set centre $track
      }
    }
    switch $edge {
      left { set shape [list 0 [expr {$centre - $dy / 2}] $dx [expr {$centre + $dy / 2}]] }
      right { set shape [list [expr {$width - $dx}] [expr {$centre - $dy / 2}] $width [expr {$centre + $dy / 2}]] }
      bottom { set shape [list [expr {$centre - $dx / 2}] 0 [expr {$centre + $dx / 2}] $dy] }
      top { set shape [list [expr {$centre - $dx / 2}] [expr {$height - $dy}] [expr {$centre + $dx / 2}] $height] }
    }
    set pin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $pin $layer {*}$shape
    $pin setPlacementStatus [$source_pin getPlacementStatus]
    dict lappend on_edge $edge [list $name [expr {$fraction * $length}] $centre]
  }

  # Each edge must keep the released order, with no two pins on one track
  dict for {edge pins} $on_edge {
    set released_order [lmap entry [lsort -real -index 1 $pins] {lindex $entry 0}]
    set new_order [lmap entry [lsort -integer -index 2 $pins] {lindex $entry 0}]
    set centres [lsort -unique -integer [lmap entry $pins {lindex $entry 2}]]
    if {$released_order ne $new_order || [llength $centres] != [llength $pins]} {
      error "pins: the $edge edge does not keep the order of $::env(PINS_FROM)"
    }
    set worst 0.0
    foreach entry $pins {
      set worst [expr {max($worst, abs([lindex $entry 2] - [lindex $entry 1]) / double($dbu))}]
    }
    puts [format "pins: %s edge, %d pins in the order of %s, at most %.3f um from their fraction" $edge \
      [llength $pins] $::env(PINS_FROM) $worst]
  }
}

# Check that every port has a pin shape
set unplaced 0
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    incr unplaced
  }
}
if {$unplaced} {
  error "pins: $unplaced ports have no pin"
}
puts "pins: placed [llength [$block getBTerms]] pins"

save_stage 2_4_pins

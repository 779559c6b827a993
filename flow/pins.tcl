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
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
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

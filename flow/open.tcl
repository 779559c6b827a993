# Stage start

source flow/settings.tcl
set_thread_count $threads

# Run a command and fail on any timer warning in its output
# STA-1062 is let through. axi_clk is generated from core_clk on its own port, which no path
# from core_clk reaches, so once the clocks are propagated the timer warns and takes the
# divider's source latency as zero, which is right for a clock divided outside the block.
proc strict {args} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $args} result]
  set text [utl::teeStringEnd]
  if {$failed} {
    error $result
  }
  set warnings [lsearch -all -inline -not [regexp -all -inline -line {^.*\[WARNING STA-\d+\].*$} $text] *STA-1062*]
  if {[llength $warnings]} {
    error "[llength $warnings] timer warnings from '$args', the first: [lindex $warnings 0]"
  }
  return $result
}

# Read the design, its views and its constraints
# With more than one corner, each is defined by its name (slow, fast or typical) and gets its own libraries.
proc open_design {input {corners SS} {sdc ""}} {
  global tech_lef cell_lefs macro_lefs macro_libs design platform_dir sdc_dir
  if {$sdc eq ""} {
    set sdc $sdc_dir/func.sdc
  }
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
  }
  source $platform_dir/liberty_suppressions.tcl
  if {[llength $corners] == 1} {
    foreach lib [concat [corner_libs $corners] $macro_libs] {
      read_liberty $lib
    }
  } else {
    define_corners {*}[lmap corner $corners {corner_name $corner}]
    foreach corner $corners {
      foreach lib [concat [corner_libs $corner] $macro_libs] {
        read_liberty -corner [corner_name $corner] $lib
      }
    }
  }
  if {[file extension $input] ne ".odb"} {
    read_verilog $input
    link_design $design
  }
  strict read_sdc $sdc
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# The block of a released database whose outline and pins a grade keeps, or "" when none is named
# in FLOORPLAN_FROM
proc outline_source {} {
  if {![info exists ::env(FLOORPLAN_FROM)] || $::env(FLOORPLAN_FROM) eq ""} {
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env(FLOORPLAN_FROM)
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} {
    error "no block in $::env(FLOORPLAN_FROM)"
  }
  return $block
}

# Run a grade's hook of the given name, where the grade has one
# A grade adds steps to a stage through these; the 850 MHz block has none.
proc grade_hook {name} {
  global grade_dir
  if {$grade_dir ne "" && [file exists $grade_dir/$name.tcl]} {
    puts "grade: $name"
    uplevel #0 [list source $grade_dir/$name.tcl]
  }
}

# Fail on an endpoint that no constraint times
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set text [string trim [regsub -all -line {^.*\[WARNING STA-1062\].*$} [utl::teeStringEnd] ""]]
  if {$text ne ""} {
    puts [join [lrange [split $text "\n"] 0 20] "\n"]
    error "check_setup found unconstrained or unclocked logic"
  }
  puts "check: every endpoint is constrained"
}

# Fail on a cell whose supply pins are not on the supply nets
proc check_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "check: every supply pin is connected and both grids are whole"
}

# Write the stage's database
proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  puts "stage: wrote $build_dir/$name.odb"
}

# Print setup and hold slack at each corner
proc report_corners {stage corners} {
  foreach corner $corners {
    set scene [sta::find_scene [corner_name $corner]]
    puts [format "%s: %s setup worst %.1f ps, total %.1f ps, hold worst %.1f ps" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}

# Print utilization, cell count and SLVT share, and fail over the SLVT ceiling
proc report_cells {stage} {
  global max_slvt_share
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set share [expr {double($slvt) / $cells}]
  puts [format "%s: utilization %.1f%%, %d cells, %.1f%% SLVT" $stage [expr {100 * $cell_area / $core_area}] \
    $cells [expr {100 * $share}]]
  if {$share > $max_slvt_share} {
    error "$stage: SLVT share [format %.1f%% [expr {100 * $share}]] is over the ceiling"
  }
}

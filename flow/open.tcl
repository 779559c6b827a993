# Stage start

source flow/settings.tcl
set_thread_count $threads

# Run a command and fail on any timer warning in its output
proc strict {args} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $args} result]
  set text [utl::teeStringEnd]
  if {$failed} {
    error $result
  }
  set warnings [regexp -all -inline -line {^.*\[WARNING STA-\d+\].*$} $text]
  if {[llength $warnings]} {
    error "[llength $warnings] timer warnings from '$args', the first: [lindex $warnings 0]"
  }
  return $result
}

# Read the design, its views and its constraints
proc open_design {input} {
  global tech_lef cell_lefs macro_lefs macro_libs design platform_dir
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
  }
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat [corner_libs SS] $macro_libs] {
    read_liberty $lib
  }
  if {[file extension $input] ne ".odb"} {
    read_verilog $input
    link_design $design
  }
  strict read_sdc constraints/func.sdc
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Fail on an endpoint that no constraint times
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set text [string trim [utl::teeStringEnd]]
  if {$text ne ""} {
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

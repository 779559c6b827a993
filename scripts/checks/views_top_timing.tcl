# Port timing, flat or through the hand-off model

source flow/settings.tcl
set role $::env(TOP_ROLE)
set corner $::env(TOP_CORNER)
set views $::env(TOP_VIEWS)
set work $::env(TOP_WORK)
set name [string tolower $corner]
set_thread_count [expr {min($threads, 4)}]
source $platform_dir/liberty_suppressions.tcl
puts "top: $role session at $corner"

# Worst slack of the paths from an input or to an output, and what bounds them
proc port_slack {port direction min_max} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  set kind none
  set far ""
  foreach end [find_timing_paths $side $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set kind [expr {[$end is_path_delay] ? "path_delay" : "clocked"}]
      set path [$end path]
      set far [sta::get_full_name [expr {$direction eq "input" ? [$end pin] : [[$path start_path] pin]}]]
    }
  }
  return [list $worst $kind $far]
}

# Read the design
if {$role eq "flat"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
  }
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/${design}_$name.spef
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [list $views/$design.lef]] {
    read_lef $lef
  }
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
  }
  read_liberty $views/${design}_$name.lib
  read_verilog $work/${design}_top.v
  link_design ${design}_top
}

# Read the block's functional constraints
# The flat run reads them after the SPEF, as the sign-off does, so that at_mean_arrival picks
# its reference registers on extracted delays.
if {$role eq "flat"} {
  set ::clock_tree_built 1
  read_sdc $sdc_dir/func.sdc
  sta::worst_slack_cmd max
  set references [open $work/reference_$name.txt w]
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early eq "NULL" || $late eq "NULL"} {
      puts "top: FAIL reference register $label of $clock has no clock arrival"
      exit 1
    }
    set early [sta::time_sta_ui [$early arrival]]
    set late [sta::time_sta_ui [$late arrival]]
    puts $references "$clock $early $late $label"
    puts [format "top: %s budgets count from %s, early %.1f ps, late %.1f ps" $clock $label $early $late]
  }
  close $references
} else {
  # Move every port delay by the reference register's clock arrival from the flat run
  # The budgets count from the clock at the block's reference register (at_mean_arrival), and the
  # model has no registers, so the top times them from the ideal edge at its port plus that register's
  # arrival, early for min and late for max, which is where the flat run's reference pin puts them.
  set offsets {}
  set references [open $work/reference_$name.txt]
  foreach line [split [string trim [read $references]] "\n"] {
    lassign $line clock early late
    dict set offsets $clock [dict create min $early max $late]
  }
  close $references
  if {[dict size $offsets] != 2} {
    puts "top: FAIL $work/reference_$name.txt gives [dict size $offsets] clocks, not 2"
    exit 1
  }

  # Read the OCV guards that came with the views
  set guard_path $views/${design}_${name}_ocv.txt
  set guard_file [open $guard_path]
  set guard_lines [split [string trim [read $guard_file]] "\n"]
  close $guard_file
  if {[lindex $guard_lines 0] ne "port setup_ps hold_ps"} {
    puts "top: FAIL $guard_path does not begin with 'port setup_ps hold_ps'"
    exit 1
  }
  set guards {}
  foreach line [lrange $guard_lines 1 end] {
    lassign $line port setup hold
    if {[llength $line] != 3 || ![string is double -strict $setup] || ![string is double -strict $hold] ||
        $setup < 0 || $hold < 0} {
      puts "top: FAIL $guard_path has the line '$line', not a port and two guards in ps"
      exit 1
    }
    if {[get_ports -quiet $port] eq ""} {
      puts "top: FAIL $guard_path gives a guard for $port, which is no port of the top"
      exit 1
    }
    dict set guards $port [dict create max $setup min $hold]
  }
  if {![dict size $guards]} {
    puts "top: FAIL $guard_path gives no guard"
    exit 1
  }
  foreach check {setup hold} side {max min} {
    set values [lmap {port guard} $guards {dict get $guard $side}]
    puts [format "top: %d ports guarded from %s, %s %.1f to %.1f ps" [dict size $guards] $guard_path $check \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  rename ::set_input_delay ::top_set_input_delay
  rename ::set_output_delay ::top_set_output_delay
  proc shifted {args} {
    global offsets
    set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    set side [expr {"-min" in $args ? "min" : "max"}]
    if {"-clock" ni $args || "-reference_pin" in $args || ![dict exists $offsets $clock]} {
      error "top: port delay '$args' has no clock of the flat run, or already a reference pin"
    }
    return [list [lrange $args 0 end-2] [dict get $offsets $clock $side] [lindex $args end-1] [lindex $args end]]
  }

  # Set one port delay a port at a time, with that port's guard
  # The max delay moves later by the setup guard and the min delay earlier by the hold guard, which
  # stand in for the OCV that the model's arcs leave out.
  proc guarded {command sign args} {
    global guards guard_path
    lassign [shifted {*}$args] words offset delay objects
    set side [expr {"-min" in $args ? "min" : "max"}]
    foreach object [concat {*}$objects] {
      set port [get_full_name $object]
      if {![dict exists $guards $port]} {
        puts "top: FAIL $guard_path gives no guard for $port"
        exit 1
      }
      set guard [dict get $guards $port $side]
      $command {*}$words [expr {$delay + $sign * $offset + ($side eq "min" ? -$guard : $guard)}] $object
    }
  }
  proc ::set_input_delay {args} {
    guarded ::top_set_input_delay 1 {*}$args
  }
  proc ::set_output_delay {args} {
    guarded ::top_set_output_delay -1 {*}$args
  }

  # Source the constraints with ideal clocks, so that at_mean_arrival gives the bare clock
  set ::clock_tree_built 0
  source $::sdc_dir/func.sdc
  rename ::set_input_delay ""
  rename ::set_output_delay ""
  rename ::top_set_input_delay ::set_input_delay
  rename ::top_set_output_delay ::set_output_delay
  set_propagated_clock [all_clocks]
}

# Find the clock ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Write each port's worst setup and hold slack
set table [open $work/${role}_$name.txt w]
set ports [split [string trim [exec cat $work/ports.txt]] "\n"]
set timed 0
foreach line $ports {
  lassign $line port_name direction
  set port [get_ports $port_name]
  set pin [sta::get_port_pin $port]
  if {$port_name in $clock_ports} {
    puts $table "$port_name $direction clock - - - -"
    continue
  }
  set value [sta::pin_case_logic_value $pin]
  if {$value in {0 1}} {
    puts $table "$port_name $direction constant_$value - - - -"
    continue
  }
  lassign [port_slack $port $direction max] setup setup_kind setup_far
  lassign [port_slack $port $direction min] hold hold_kind hold_far
  if {$setup eq "" && $hold eq ""} {
    set class unconstrained
  } elseif {$setup_kind eq "path_delay" || $hold_kind eq "path_delay" || $setup eq "" || $hold eq ""} {
    set class excepted
  } else {
    set class timed
    incr timed
  }
  foreach var {setup hold setup_far hold_far} {
    if {[set $var] eq ""} {
      set $var -
    }
  }
  puts $table [format "%s %s %s %s %s %s %s" $port_name $direction $class $setup $hold $setup_far $hold_far]
}
close $table
puts "top: $role $corner wrote [llength $ports] ports, $timed timed, to $work/${role}_$name.txt"

# Router rule check

source flow/platform.tcl

proc fail {message} {
  puts "rules: FAIL $message"
  exit 1
}

# Read one report of drt::check_drc into a list of {rule layer sources box} records
# A line that is not part of a marker, a marker without its sources or box, or a cut-off last
# marker fails, so that a damaged report never reads as fewer violations.
proc read_markers {file} {
  if {![file isfile $file]} {
    fail "report $file is missing"
  }
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set markers {}
  set rule ""
  set sources ""
  set named 0
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^violation type: (.+)$} $line -> name]} {
      if {$rule ne ""} {
        fail "$file line $number: the marker before it has no box"
      }
      set rule [string trim $name]
      set named 0
    } elseif {[regexp {^srcs:(.*)$} $line -> names]} {
      if {$rule eq "" || $named} {
        fail "$file line $number: sources out of place"
      }
      set sources [lsort [regexp -all -inline {\S+} $names]]
      set named 1
    } elseif {[regexp {^comment:} $line]} {
      if {$rule eq ""} {
        fail "$file line $number: comment out of place"
      }
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line \
                 -> x0 y0 x1 y1 layer]} {
      if {$rule eq "" || !$named} {
        fail "$file line $number: a box without its rule or sources"
      }
      lappend markers [list $rule $layer $sources [list $x0 $y0 $x1 $y1]]
      set rule ""
    } else {
      fail "$file line $number: not understood: $line"
    }
  }
  if {$rule ne ""} {
    fail "$file: the last marker has no box, the report is cut off"
  }
  return $markers
}

# Print the table of markers by rule and layer
# Markers that name one net only are counted apart, because a checker that misses part of a
# net's own wire reports the gap as spacing between pieces of that net.
proc print_table {markers} {
  set counts [dict create]
  set single [dict create]
  foreach marker $markers {
    lassign $marker rule layer sources
    dict incr counts [list $rule $layer]
    if {[llength $sources] == 1} {
      dict incr single [list $rule $layer]
    }
  }
  puts [format "rules: %-28s %-6s %8s %9s" rule layer markers "one net"]
  foreach key [lsort -index 0 [lsort -index 1 [dict keys $counts]]] {
    set alone [expr {[dict exists $single $key] ? [dict get $single $key] : 0}]
    puts [format "rules: %-28s %-6s %8d %9d" {*}$key [dict get $counts $key] $alone]
  }
  puts "rules: [llength $markers] violations"
}

# Summarize an earlier report only
if {[info exists ::env(RULE_SUMMARIZE)] && $::env(RULE_SUMMARIZE) ne ""} {
  puts "rules: reading $::env(RULE_SUMMARIZE)"
  print_table [read_markers $::env(RULE_SUMMARIZE)]
  exit 0
}

# Check the inputs
foreach name {RULE_ODB RULE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set odb_file $::env(RULE_ODB)
set report_file $::env(RULE_REPORT)
if {![file isfile $odb_file]} {
  fail "database $odb_file is missing"
}
set work_dir [file rootname $report_file]_windows
file delete -force $report_file $work_dir
file mkdir $work_dir
set_thread_count [expr {[info exists ::env(RULE_THREADS)] ? $::env(RULE_THREADS) : 4}]

# Read the layout
set start [clock seconds]
if {[catch {read_db $odb_file} message]} {
  fail "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb_file holds no block"
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  fail "$odb_file holds no routed net"
}
puts "rules: read $odb_file, $routed routed nets, [expr {[clock seconds] - $start}] s"

# Compare the database's rules with the platform's technology LEF
# Both are written by the same LEF writer so that only content differs. Resistance and
# capacitance are left out, since the flow sets its own.
set platform [odb::dbDatabase_create]
if {[catch {odb::read_lef $platform $tech_lef} message]} {
  fail "cannot read $tech_lef: $message"
}
odb::write_tech_lef [$platform getTech] $work_dir/platform_tech.lef
odb::write_tech_lef [ord::get_db_tech] $work_dir/database_tech.lef
set blocks {}
foreach side {platform database} {
  set channel [open $work_dir/${side}_tech.lef]
  set found [dict create]
  set key ""
  foreach line [split [read $channel] "\n"] {
    if {$key eq "" && [regexp {^(LAYER|VIA|VIARULE) (\S+)} $line -> kind name]} {
      set key "$kind $name"
      set body [list $line]
    } elseif {$key ne "" && [regexp {^END (\S+)\s*$} $line -> name] && $name eq [lindex $key 1]} {
      dict set found $key $body
      set key ""
    } elseif {$key ne "" && ![regexp {^\s*(RESISTANCE|CAPACITANCE|EDGECAPACITANCE) } $line]} {
      lappend body $line
    }
  }
  close $channel
  if {[dict size $found] == 0} {
    fail "no layer or via could be read from the $side technology LEF"
  }
  lappend blocks $found
}
lassign $blocks given held
set differ {}
foreach key [lsort -unique [concat [dict keys $given] [lsearch -all -inline [dict keys $held] {LAYER *}]]] {
  if {![dict exists $held $key] || ![dict exists $given $key] || [dict get $held $key] ne [dict get $given $key]} {
    lappend differ $key
  }
}
if {[llength $differ]} {
  fail "the database's rules differ from $tech_lef in [join $differ {, }]"
}
puts "rules: [dict size $given] layers, vias and via rules of the database equal $tech_lef"

# Cut the die into windows of whole checker tiles
# The checker judges the layout in tiles of 7 by 7 routing grid cells and keeps every tile's
# workers until the call ends, which passed 37 GB for the whole die. A window of 7 tiles
# across the die's height peaks at about 14 GB.
# Each tile loads the shapes within 4 um of it, and where that margin passes between a via and
# its wire the checker reports the gap. Which of these false markers show depends on the tiles
# that one call checks, so the windows stay at fixed tile positions and runs can be compared.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  fail "$odb_file has no routing grid, which the checker's tiles follow"
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set lines [$grid getGridX]
set window_tiles [expr {[info exists ::env(RULE_WINDOW_TILES)] ? $::env(RULE_WINDOW_TILES) : 7}]
set tile_width [expr {7 * ([lindex $lines 1] - [lindex $lines 0])}]
set edges [list [$die xMin]]
for {set index [expr {7 * $window_tiles}]} {$index < [llength $lines]} {incr index [expr {7 * $window_tiles}]} {
  if {[lindex $lines $index] < [$die xMax] - $tile_width} {
    lappend edges [lindex $lines $index]
  }
}
lappend edges [$die xMax]
puts "rules: [llength $lines] grid columns of [expr {[lindex $lines 1] - [lindex $lines 0]}] dbu,\
  [expr {[llength $edges] - 1}] windows of $window_tiles tiles"

# Check each window
set markers {}
set seen [dict create]
for {set index 0} {$index < [llength $edges] - 1} {incr index} {
  set x0 [lindex $edges $index]
  set x1 [lindex $edges $index+1]
  set window_report $work_dir/window_$index.rpt
  set category rules_window_$index
  set start [clock seconds]
  if {[catch {drt::check_drc -box [list $x0 [$die yMin] $x1 [$die yMax]] -output_file $window_report \
               -marker_name $category} message]} {
    fail "window $index: the checker stopped: $message"
  }
  set found [read_markers $window_report]
  set top [$block findMarkerCategory $category]
  if {$top eq "NULL" || [$top getMarkerCount] != [llength $found]} {
    fail "window $index: the report holds [llength $found] markers, the checker kept\
      [expr {$top eq "NULL" ? "none" : [$top getMarkerCount]}]"
  }
  foreach sub [$top getMarkerCategories] {
    if {[$sub getMarkerCount] >= [$sub getMaxMarkers]} {
      fail "window $index: [$sub getName] reached the checker's limit of [$sub getMaxMarkers] markers"
    }
  }
  set added 0
  foreach marker $found {
    if {![dict exists $seen $marker]} {
      dict set seen $marker 1
      lappend markers $marker
      incr added
    }
  }
  puts [format "rules: window %d of %d, x %.2f to %.2f um: %d markers, %d new, %d s" [expr {$index + 1}] \
    [expr {[llength $edges] - 1}] [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [llength $found] $added \
    [expr {[clock seconds] - $start}]]
}

# Write the whole report in the checker's own form
set channel [open $report_file.part w]
foreach marker $markers {
  lassign $marker rule layer sources box
  puts $channel "violation type: $rule"
  puts $channel "\tsrcs: [join $sources]"
  puts $channel [format "\tbbox = (%s, %s) - (%s, %s) on Layer %s" {*}$box $layer]
}
close $channel
file rename -force $report_file.part $report_file
puts "rules: wrote $report_file"

# Read the written report back for the table
set written [read_markers $report_file]
if {[llength $written] != [llength $markers]} {
  fail "$report_file holds [llength $written] of [llength $markers] markers"
}
print_table $written

# SLVT share of the standard cells

set odb_file $::env(CHECK_ODB)
set limit_pct 35.0
if {![file exists $odb_file]} {
  puts "vt: FAIL database $odb_file is missing"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
puts "vt: read $odb_file"

# Count cells by flavor
# Cells without signal pins (taps, fillers, decaps) and macros are left out of the count.
set counts [dict create L 0 SL 0 R 0]
set physical 0
set macros 0
set unknown 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavor]} {
    incr unknown
    if {$unknown <= 5} {
      puts "vt: FAIL [$inst getName] has master $name of no known Vt flavor"
    }
    continue
  }
  dict incr counts $flavor
}
set cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
puts "vt: $cells standard cells ($physical physical-only cells and $macros macros left out)"
if {$cells == 0} {
  puts "vt: FAIL no standard cells found"
  exit 1
}
foreach {flavor label} {L LVT SL SLVT R RVT} {
  puts [format "vt: %-4s %6d cells, %5.2f%%" $label [dict get $counts $flavor] \
    [expr {100.0 * [dict get $counts $flavor] / $cells}]]
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$unknown || $share > $limit_pct} {
  if {$share > $limit_pct} {
    puts [format "vt: FAIL SLVT share %.2f%% is over the limit of %.0f%%" $share $limit_pct]
  }
  puts "vt: FAILED"
  exit 1
}
puts [format "vt: PASSED, SLVT share %.2f%% against at most %.0f%%" $share $limit_pct]

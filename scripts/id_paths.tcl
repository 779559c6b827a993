# Slack at the ID ECO's registers

source flow/open.tcl
set corner $::env(PATHS_CORNER)
set odb $::env(PATHS_ODB)
set spef $::env(PATHS_SPEF)
foreach input [list $odb $spef] {
  if {![file readable $input]} {
    error "paths: $input is missing"
  }
}
set ::clock_tree_built 1
open_design $odb $corner
read_spef $spef
puts "paths: $corner corner, $odb, extracted [file tail $spef]"

# Report the worst setup and hold slack of each register that the decode reaches
set decode [get_nets $::env(PATHS_DECODE)]
foreach delay {max min} {
  set paths [find_timing_paths -through $decode -path_delay $delay -group_path_count 500 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "paths: no $delay path through $::env(PATHS_DECODE)"
  }
  foreach path $paths {
    set slack($delay,[get_full_name [$path pin]]) [expr {[$path slack] * 1e12}]
  }
}
set endpoints [lsort -unique [lmap key [array names slack] {lindex [split $key ,] 1}]]
foreach endpoint $endpoints {
  set setup [expr {[info exists slack(max,$endpoint)] ? [format %+.1f $slack(max,$endpoint)] : "none"}]
  set hold [expr {[info exists slack(min,$endpoint)] ? [format %+.1f $slack(min,$endpoint)] : "none"}]
  puts "paths: $endpoint setup $setup ps, hold $hold ps"
}
puts "paths: [llength $endpoints] endpoints through $::env(PATHS_DECODE)"

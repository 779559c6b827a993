# Synthesis

yosys -import
source flow/platform.tcl

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Map to LVT at the slow corner
set map_libs [corner_libs SS L]
set dff_lib [lsearch -inline $map_libs *SEQ*]
set dont_use_args [concat {*}[lmap cell $dont_use_cells {list -dont_use $cell}]]
set liberty_args [concat {*}[lmap lib $map_libs {list -liberty $lib}]]

# Read cells and macros as black boxes
foreach lib [concat $map_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# Read the RTL
puts "synth: reading [llength $::env(RTL_FILES)] files, LANES=$lanes"
read_slang --top $design -G LANES=$lanes --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Elaborate and flatten
synth -top $design -flatten -run :fine
opt -fast -full
memory_map
opt -full

# Map arithmetic without the stock adder cells
techmap
opt -fast -purge

# Keep register names for equivalence
splitnets
yosys rename -wire {t:*DFF*}

# Map flip-flops
dfflibmap -liberty $dff_lib {*}$dont_use_args
opt

# Map logic for delay at the clock period
setundef -zero
set constraint_file $build_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraint "set_load 4.0"
close $constraint
abc -D $clock_period_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

# Tie constants and clean up
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge
check -assert -mapped

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# Count cells, buffers, ties and macros aside
tee -q -o $build_dir/synth_cells.txt stat {*}$liberty_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
set counts [dict create logic 0 buffers 0 ties 0 flops 0 macros 0]
set report [open $build_dir/synth_cells.txt]
foreach line [split [read $report] "\n"] {
  if {![regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count cell]} continue
  if {![string match *_ASAP7_75t_* $cell] && $cell ni $macro_names} continue
  if {$cell in $macro_names} {
    dict incr counts macros $count
  } elseif {[string match BUF* $cell]} {
    dict incr counts buffers $count
  } elseif {[string match TIE* $cell]} {
    dict incr counts ties $count
  } else {
    dict incr counts logic $count
    if {[string match *DFF* $cell]} {
      dict incr counts flops $count
    }
  }
}
close $report
if {[dict get $counts logic] == 0 || [dict get $counts macros] != 9} {
  error "synth: cell count unreadable or macros missing in $build_dir/synth_cells.txt"
}
regexp {Chip area for module '\\dpd': ([0-9.]+)} [exec cat $build_dir/synth_cells.txt] -> total_area
set stat [open $build_dir/synth_stat.txt w]
puts $stat "lanes $lanes"
dict for {key value} $counts { puts $stat "$key $value" }
puts $stat "area_um2 $total_area"
close $stat
puts "synth: [dict get $counts logic] logic cells, [dict get $counts buffers] buffers, [dict get $counts ties] ties, [dict get $counts flops] flops"

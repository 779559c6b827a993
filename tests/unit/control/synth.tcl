# Trial synthesis of the control units

yosys -import
source flow/platform.tcl

set build_dir build/control/synth
file mkdir $build_dir
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set map_libs [corner_libs SS L]
set dff_lib [lsearch -inline $map_libs *SEQ*]
set dont_use_args [concat {*}[lmap cell $dont_use_cells {list -dont_use $cell}]]
set liberty_args [concat {*}[lmap lib $map_libs {list -liberty $lib}]]
set constraint_file $build_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraint "set_load 4.0"
close $constraint

set units {sequencer dpd_regs axil_slave coef_out sram_sp_256x32 sram_2p_128x64 reset_sync clock_gate}
if {[info exists ::env(UNITS)]} {
  set units $::env(UNITS)
}
set summary [open $build_dir/cells.txt w]
puts $summary [format "%-16s %6s %6s %6s" unit logic flops buffers]

foreach unit $units {
  puts "synth: $unit"
  design -reset
  foreach lib [concat $map_libs $macro_libs] {
    read_liberty -lib -overwrite $lib
  }
  read_slang --top $unit --ignore-assertions rtl/$unit.sv
  hierarchy -check -top $unit

  # Map as the flow does
  synth -top $unit -flatten -run :fine
  opt -fast -full
  memory_map
  opt -full
  techmap
  opt -fast -purge
  dfflibmap -liberty $dff_lib {*}$dont_use_args
  opt
  setundef -zero
  abc -D $clock_period_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args \
    -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
  opt_clean -purge
  hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
  opt_clean -purge
  check -assert -mapped
  write_verilog -noattr -noexpr -nohex -nodec $build_dir/$unit.v

  # Count cells, buffers and ties aside
  tee -q -o $build_dir/$unit.stat stat {*}$liberty_args
  set logic 0
  set flops 0
  set buffers 0
  set parsed 0
  set report [open $build_dir/$unit.stat]
  foreach line [split [read $report] "\n"] {
    if {![regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+)$} $line -> count cell]} continue
    incr parsed
    if {[string match BUF* $cell]} {
      incr buffers $count
    } elseif {![string match TIE* $cell]} {
      incr logic $count
      if {[string match *DFF* $cell]} { incr flops $count }
    }
  }
  close $report
  if {$parsed == 0} {
    error "synth: no cells read from $build_dir/$unit.stat"
  }
  puts $summary [format "%-16s %6d %6d %6d" $unit $logic $flops $buffers]
}
close $summary
puts [exec cat $build_dir/cells.txt]

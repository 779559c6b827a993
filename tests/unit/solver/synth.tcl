# Solver trial synthesis

set root $::env(ROOT)
set build $::env(BUILD)

# Read the cell libraries and the unit with its multiply-add and seed table
set liberty_options {}
foreach library $::env(LIBERTY_FILES) {
  yosys read_liberty -lib $library
  lappend liberty_options -liberty $library
}
# Same cell choices and mapping script as the flow's synthesis
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*}
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
yosys read_slang $root/rtl/dpd_pkg.sv $root/rtl/solver_ctrl.sv $root/rtl/fp32_fma.sv $root/rtl/rsqrt_seed.sv \
  $root/rtl/clock_gate.sv --top solver_ctrl --ignore-assertions

yosys synth -top solver_ctrl
yosys splitnets
yosys rename -wire {t:$_DFF*}
yosys dfflibmap {*}$liberty_options {*}$dont_use
yosys abc -D 1176 -script $abc_script {*}$liberty_options {*}$dont_use
yosys opt_clean -purge
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
yosys setundef -zero
yosys tee -o $build/synth_stat.txt stat {*}$liberty_options
yosys write_verilog -noattr -noexpr $build/solver_ctrl.v

# Count the solver's own cells with the multiply-add left out as a black box
yosys design -reset
foreach library $::env(LIBERTY_FILES) {
  yosys read_liberty -lib $library
}
set blackbox [open $build/fp32_fma_blackbox.v w]
puts $blackbox "(* blackbox *) module fp32_fma(input clk, rst, pipe_en, test_en, input \[31:0\] a, b, c, output \[31:0\] r); endmodule"
close $blackbox
yosys read_verilog -lib $build/fp32_fma_blackbox.v
yosys read_slang $root/rtl/dpd_pkg.sv $root/rtl/solver_ctrl.sv $root/rtl/rsqrt_seed.sv $root/rtl/clock_gate.sv \
  --top solver_ctrl --ignore-assertions
yosys synth -top solver_ctrl
yosys dfflibmap {*}$liberty_options {*}$dont_use
yosys abc -D 1176 -script $abc_script {*}$liberty_options {*}$dont_use
yosys opt_clean -purge
yosys tee -o $build/synth_stat_own.txt stat {*}$liberty_options
yosys write_verilog -noattr -noexpr $build/solver_own.v

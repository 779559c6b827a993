# FP32 multiply-add trial synthesis

set root $::env(ROOT)
set build $::env(BUILD)
set delay_target $::env(DELAY_TARGET)

# Read the unit and the cell libraries
set liberty_options {}
foreach library $::env(LIBERTY_FILES) {
  yosys read_liberty -lib $library
  lappend liberty_options -liberty $library
}
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*}
yosys read_slang $root/rtl/fp32_fma.sv $root/rtl/clock_gate.sv --top fp32_fma

# Synthesize flat and map registers, then logic against the stage target with buffering
yosys synth -flatten -top fp32_fma
yosys dfflibmap {*}$liberty_options {*}$dont_use
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 4.0"
close $constraints
yosys abc -D $delay_target -script $root/tests/unit/fma/abc_speed.script -constr $build/abc.constr {*}$liberty_options {*}$dont_use
yosys opt_clean -purge
yosys autoname
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
yosys setundef -zero

# Report and write the netlist
yosys tee -o $build/synth_stat.txt stat {*}$liberty_options
yosys write_verilog -noattr -noexpr $build/fp32_fma.v

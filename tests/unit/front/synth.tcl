# Unit synthesis for cell counts

yosys -import

set unit $::env(UNIT)
set out_dir $::env(OUT_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*}
set liberty_args {}
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_LVT_SS_nldm_2*.lib.gz]] {
  lappend liberty_args -liberty $lib
}

# Read the unit; assertions are for simulation only
read_slang $::env(RTL_DIR)/$unit.sv
chformal -remove

# Map with parallel-prefix adders, as the block flow does
synth -top $unit -flatten -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use
abc -D 1176 {*}$liberty_args {*}$dont_use
opt_clean -purge
autoname

tee -o $out_dir/$unit.stat stat {*}$liberty_args
write_verilog -noattr $out_dir/$unit.v

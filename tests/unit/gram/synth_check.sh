#!/bin/sh
# Quick synthesis and timing check of the Gram units

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/gram/synth}
lanes=${LANES:-3}
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$build/lib"
export TMPDIR=/tmp

# Unpack the LVT SS libraries
for group in SIMPLE AO OA INVBUF; do
  lib=$build/lib/${group}_LVT_SS.lib
  [ -f "$lib" ] || zcat "$nldm"/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib.gz > "$lib"
done
cp "$nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$build/lib/SEQ_LVT_SS.lib"
libs="SIMPLE AO OA INVBUF SEQ"

abc_libs=""
sta_libs=""
for group in $libs; do
  abc_libs="$abc_libs -liberty $build/lib/${group}_LVT_SS.lib"
  sta_libs="$sta_libs $build/lib/${group}_LVT_SS.lib"
done

abc_script=${ABC_SCRIPT:+-script $ABC_SCRIPT}
sources="$root/rtl/dpd_pkg.sv $root/rtl/dpd_pass_pkg.sv $root/rtl/clock_gate.sv"

for unit in gram_lane basis_gen gram_ctrl acc_to_fp32; do
  echo "synthesizing $unit (LANES=$lanes)"
  parameter="-G LANES=$lanes"
  [ "$unit" = gram_lane ] && parameter=""

  # Map to LVT cells, keeping ICG and the x1p/xp sizes out as the flow does
  yosys -q -l "$build/$unit.yosys.log" -p "
    read_liberty -lib $build/lib/SEQ_LVT_SS.lib
    read_slang --top $unit $parameter $sources $root/rtl/$unit.sv
    hierarchy -top $unit
    synth -top $unit -flatten -booth
    dfflibmap -liberty $build/lib/SEQ_LVT_SS.lib -dont_use *x1p* -dont_use *xp* -dont_use SDF* -dont_use ICG*
    abc -D 1176 $abc_script $abc_libs -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
    opt_clean -purge
    tee -o $build/$unit.stat.txt stat $abc_libs
    write_verilog -noattr $build/$unit.v
  "
  awk -v unit=$unit '/_ASAP7_75t_L/ {
      if ($3 ~ /^DFF/) flops += $1; else if ($3 ~ /^(BUF|INV|CKINV)/) buffers += $1; else if ($3 ~ /^ICG/) gates += $1; else logic += $1
    }
    /Chip area/ { area = $NF }
    END { printf "%s: %d logic cells, %d flip-flops, %d buffers and inverters, %d clock gates, %.0f um2\n", unit, logic, flops, buffers, gates, area }' \
    "$build/$unit.stat.txt"

  # Time at SS: 30 ps uncertainty, 5% late derate on data, macro output 240 ps into the cycle
  cat > "$build/$unit.sta.tcl" <<TCL
foreach lib {$sta_libs} { read_liberty \$lib }
read_verilog $build/$unit.v
link_design $unit
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_timing_derate -late -data 1.05
set_input_delay 80 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
if {[llength [get_ports -quiet cap_rd_data*]]} { set_input_delay 240 -clock core_clk [get_ports cap_rd_data*] }
set_output_delay 0 -clock core_clk [all_outputs]
set_load 2 [all_outputs]
report_checks -path_delay max -group_path_count 1 -fields {fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
TCL
  sta -no_init -exit "$build/$unit.sta.tcl" > "$build/$unit.sta.log" 2>&1
  grep -E "^worst slack|^tns" "$build/$unit.sta.log"
done

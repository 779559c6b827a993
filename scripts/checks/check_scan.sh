#!/bin/bash
# Scan shift simulation of the stitched netlist
set -u -o pipefail

odb=${1:-}
work=${2:-build/checks/scan}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
export TMPDIR=${TMPDIR:-/tmp}

# Pick the final database, or the placed one until routing exists
if [ -z "$odb" ]; then
  odb=build/dpd/6_final.odb
  if [ ! -f "$odb" ]; then
    odb=build/dpd/4_3_place.odb
    echo "scan: no final database yet, using the placed database $odb"
  fi
fi
if [ ! -f "$odb" ]; then
  echo "scan: FAIL database $odb is missing"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# Write the netlist and trace the chains
echo "scan: tracing the chains of $odb"
if ! SCAN_ODB=$odb SCAN_DIR=$work openroad -no_init -exit scripts/checks/scan_chains.tcl >"$work/trace.log" 2>&1; then
  grep '^scan: ' "$work/trace.log"
  echo "scan: FAIL the chain trace did not finish (see $work/trace.log)"
  exit 1
fi
grep '^scan: ' "$work/trace.log"

# Build cell models from the slow-corner Liberty of every Vt flavor
# The clock gates have no function in Liberty and the set-reset flop gets the same
# behavioural model as the RTL benches, so both are left to kit_models.v.
echo "scan: building cell models from Liberty"
{
  for vt in LVT SLVT RVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      for lib in "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*; do
        echo "read_liberty -ignore_miss_func $lib"
        break
      done
    done
  done
  echo "delete ICG* DFFASRHQN*"
  echo "write_verilog -noattr $work/cells.v"
} >"$work/cells.ys"
if ! yosys -q -l "$work/cells.log" -s "$work/cells.ys" >/dev/null 2>&1; then
  echo "scan: FAIL Liberty models could not be built (see $work/cells.log)"
  exit 1
fi

# Compile and run the shift
echo "scan: compiling the netlist with Icarus"
if ! iverilog -g2012 -o "$work/shift.vvp" -s scan_shift_tb \
    scripts/checks/scan_shift_tb.sv "$work/netlist.v" "$work/cells.v" "$work/kit_wrappers.v" \
    scripts/checks/kit_models.v tb/macros/fakeram7_256x32.sv tb/macros/fakeregfile_128x64.sv \
    >"$work/compile.log" 2>&1; then
  head -20 "$work/compile.log"
  echo "scan: FAIL the netlist does not compile"
  exit 1
fi
echo "scan: simulating"
timeout 1800 vvp -n "$work/shift.vvp" +chains="$work/chains.hex" 2>&1 | tee "$work/shift.log" | grep --line-buffered '^scan: '
if [ "$(grep '^scan: shift' "$work/shift.log" | tail -1)" != "scan: shift PASSED" ]; then
  echo "scan: FAILED"
  exit 1
fi
if ! grep -q '^scan: trace done' "$work/trace.log"; then
  echo "scan: FAILED"
  exit 1
fi
echo "scan: PASSED"

#!/bin/bash
# Four-state simulation of the RTL from power-up through reset
set -u -o pipefail

work=${1:-build/checks/xprop}
replacements=${2:-}
bench=${XPROP_BENCH:-scripts/checks/xprop_tb.sv}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
lanes=${LANES:-2}
export TMPDIR=${TMPDIR:-/tmp}
rm -rf "$work"
mkdir -p "$work"

# List the RTL, taking a replacement of the same name where one is given
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
  echo "xprop: FAIL design.json could not be read"
  exit 1
}
sources=""
for file in $files; do
  if [ -n "$replacements" ] && [ -f "$replacements/$(basename "$file")" ]; then
    file=$replacements/$(basename "$file")
    echo "xprop: using $file"
  fi
  if [ ! -f "$file" ]; then
    echo "xprop: FAIL $file is missing"
    exit 1
  fi
  sources="$sources $file"
done

# Elaborate the RTL into plain Verilog for Icarus
# Icarus can't parse parts of the RTL's SystemVerilog, so Yosys elaborates it and
# writes its processes back without optimization. The kit cells and macros stay
# instances, and the assertions are dropped.
echo "xprop: elaborating the RTL at LANES = $lanes"
cat >"$work/rtl.ys" <<EOF
read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty -lib $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty -lib $platform/lib/NLDM/fakeregfile_128x64.lib
read_slang -G LANES=$lanes --top dpd $sources
hierarchy -check -top dpd
proc
chformal -remove
opt_clean
write_verilog -noattr $work/rtl.v
EOF
if ! yosys -q -l "$work/rtl.log" -s "$work/rtl.ys" >/dev/null 2>&1; then
  grep -i error "$work/rtl.log" | head -5
  echo "xprop: FAIL the RTL does not elaborate (see $work/rtl.log)"
  exit 1
fi

# Compile and run
echo "xprop: compiling with Icarus"
if ! iverilog -g2012 -o "$work/xprop.vvp" -s xprop_tb "$bench" "$work/rtl.v" \
    scripts/checks/rtl_kit_cells.v scripts/checks/kit_models.v \
    tb/macros/fakeram7_256x32.sv tb/macros/fakeregfile_128x64.sv >"$work/compile.log" 2>&1; then
  head -20 "$work/compile.log"
  echo "xprop: FAIL the testbench does not compile"
  exit 1
fi
echo "xprop: simulating"
timeout 600 vvp -n "$work/xprop.vvp" 2>&1 | tee "$work/xprop.log" | grep --line-buffered '^xprop: '
if [ "$(grep -E '^xprop: (PASSED|FAILED)' "$work/xprop.log" | tail -1)" != "xprop: PASSED" ]; then
  echo "xprop: the run did not pass (see $work/xprop.log)"
  exit 1
fi

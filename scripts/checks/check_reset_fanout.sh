#!/bin/bash
# Registers behind the reset synchronizers
set -u -o pipefail

work=${1:-build/checks/reset_fanout}
netlist=${2:-}
replacements=${FANOUT_RTL:-}
checks=$(dirname "$0")
platform=${PLATFORM_DIR:-${FLOW_HOME:+$FLOW_HOME/platforms/asap7}}
export TMPDIR=${TMPDIR:-/tmp}

fail() {
  echo "reset-fanout: FAIL $*"
  exit 1
}

# Tools and libraries
for tool in yosys python3 timeout; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
[ -n "$platform" ] && [ -d "$platform/lib/NLDM" ] || fail "no ASAP7 platform: set PLATFORM_DIR or FLOW_HOME"
lib_dir=$platform/lib/NLDM
macro_libs="$lib_dir/fakeram7_256x32.lib $lib_dir/fakeregfile_128x64.lib"
seq_lib=$(ls $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib* 2>/dev/null | head -1)
[ -n "$seq_lib" ] || fail "no SEQ LVT SS library in $lib_dir"
rtl_libs="$seq_lib $macro_libs"
gate_libs="$(ls $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT,RVT}_SS_nldm_*.lib* 2>/dev/null) $macro_libs"
for lib in $rtl_libs; do
  [ -f "$lib" ] || fail "library $lib is missing"
done
rm -rf "$work"
mkdir -p "$work"

# List the RTL, from design.json unless FANOUT_TOP and FANOUT_FILES name another design
if [ -n "${FANOUT_TOP:-}" ]; then
  top=$FANOUT_TOP
  files=${FANOUT_FILES:-}
else
  top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])') || fail "design.json could not be read"
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
    fail "design.json could not be read"
fi
[ -n "$files" ] || fail "no RTL files"
sources=""
for file in $files; do
  if [ -n "$replacements" ] && [ -f "$replacements/$(basename "$file")" ]; then
    file=$replacements/$(basename "$file")
    echo "reset-fanout: using $file"
  fi
  [ -f "$file" ] || fail "$file is missing"
  sources="$sources $file"
done

# Elaborate the RTL into generic cells
# Every cell but the port buffers of flatten is kept, so that a register whose output is unused
# still counts. opt_clean must run all the same, because the JSON writer drops plain connections.
echo "reset-fanout: elaborating $top from $(echo $sources | wc -w) files"
{
  for lib in $rtl_libs; do
    echo "read_liberty -lib $lib"
  done
  echo "read_slang --top $top --ignore-assertions $sources"
  echo "hierarchy -check -top $top"
  echo "proc"
  echo "flatten"
  echo "memory_map"
  echo 'setattr -set keep 1 t:* t:$buf %d'
  echo "opt_clean"
  echo "write_json $work/rtl.json"
} >"$work/rtl.ys"
if ! timeout 300 yosys -q -l "$work/rtl.log" -s "$work/rtl.ys" >/dev/null 2>&1; then
  grep -i error "$work/rtl.log" | head -5
  fail "the RTL does not elaborate (see $work/rtl.log)"
fi

# Walk the RTL
status=0
lib_arguments=$(for lib in $rtl_libs; do printf -- '--lib %s ' "$lib"; done)
echo "reset-fanout: walking the RTL from the synchronizer outputs"
timeout 300 python3 "$checks/reset_fanout.py" "$work/rtl.json" --top "$top" --view rtl $lib_arguments |
  tee "$work/rtl.txt" || status=1
grep -q '^reset-fanout: PASS rtl' "$work/rtl.txt" || status=1

# Read and walk the gate netlist
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "netlist $netlist is missing"
  for lib in $gate_libs; do
    [ -f "$lib" ] || fail "library $lib is missing"
  done
  echo "reset-fanout: reading $netlist"
  {
    for lib in $gate_libs; do
      echo "read_liberty -lib $lib"
    done
    echo "read_verilog $netlist"
    echo "hierarchy -check -top $top"
    echo "flatten"
    echo 'setattr -set keep 1 t:* t:$buf %d'
    echo "opt_clean"
    echo "write_json $work/netlist.json"
  } >"$work/netlist.ys"
  if ! timeout 300 yosys -q -l "$work/netlist.log" -s "$work/netlist.ys" >/dev/null 2>&1; then
    grep -i error "$work/netlist.log" | head -5
    fail "the netlist cannot be read (see $work/netlist.log)"
  fi
  lib_arguments=$(for lib in $gate_libs; do printf -- '--lib %s ' "$lib"; done)
  echo "reset-fanout: walking the netlist from the synchronizer outputs"
  timeout 300 python3 "$checks/reset_fanout.py" "$work/netlist.json" --top "$top" --view netlist $lib_arguments |
    tee "$work/netlist.txt" || status=1
  grep -q '^reset-fanout: PASS netlist' "$work/netlist.txt" || status=1
fi

if [ $status -ne 0 ]; then
  echo "reset-fanout: FAILED"
  exit 1
fi
echo "reset-fanout: PASSED"

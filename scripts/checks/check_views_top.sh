#!/bin/bash
# Hand-off views read by a chip top
set -u -o pipefail

views=${1:-build/dpd/views}
work=${2:-build/checks/views_top}
corners=${TOP_CORNERS:-SS FF}
design=dpd
openroad="openroad -no_init -exit"
export THREADS=4

# Check that every view is there
files="$design.v $design.lef $design.pins"
for corner in $corners; do
  name=$(echo "$corner" | tr A-Z a-z)
  files="$files ${design}_$name.lib ${design}_$name.spef ${design}_${name}_ocv.txt"
done
missing=0
for file in $files; do
  if [ ! -f "$views/$file" ]; then
    echo "top: FAIL $views/$file is missing"
    missing=1
  fi
done
if [ $missing -ne 0 ]; then
  echo "top: FAILED"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"
failed=0

# Fail on a session that stopped early or warned about the timing
session_failed() {
  local log=$1 status=$2 done_line=$3
  local warnings
  warnings=$(grep -E '^\[(WARNING STA|ERROR)' "$log" | grep -v 'STA-1062')
  if [ -n "$warnings" ]; then
    echo "top: FAIL $(echo "$warnings" | head -1) in $log"
    return 0
  fi
  if [ "$status" -ne 0 ] || ! grep -q "$done_line" "$log"; then
    grep -q '^top: FAIL' "$log" || echo "top: FAIL the session stopped early, see $log"
    return 0
  fi
  return 1
}

# Write a top around one block from the routed netlist
if ! python3 scripts/checks/views_top_netlist.py "$views/$design.v" $design "$work"; then
  echo "top: FAILED"
  exit 1
fi

# Place the block in a top floorplan
echo "top: placing $views/$design.lef in a top floorplan"
TOP_VIEWS=$views TOP_WORK=$work $openroad scripts/checks/views_top_floorplan.tcl >"$work/floorplan.log" 2>&1
status=$?
grep '^top: ' "$work/floorplan.log" | grep -v '^top: floorplan session'
if session_failed "$work/floorplan.log" $status '^top: floorplan passed'; then
  failed=1
fi

# Time the ports flat and through the views, one corner a session
for corner in $corners; do
  name=$(echo "$corner" | tr A-Z a-z)
  for role in flat top; do
    echo "top: timing the ports $role at $corner"
    log=$work/${role}_$corner.log
    TOP_ROLE=$role TOP_CORNER=$corner TOP_VIEWS=$views TOP_WORK=$work $openroad scripts/checks/views_top_timing.tcl \
      >"$log" 2>&1
    status=$?
    grep '^top: ' "$log" | grep -Ev '^top: (flat|top) session'
    if session_failed "$log" $status "^top: $role $corner wrote"; then
      failed=1
      continue 2
    fi
  done
  if ! python3 scripts/checks/views_top_compare.py "$work/flat_$name.txt" "$work/top_$name.txt" "$corner" |
      tee "$work/compare_$corner.log"; then
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "top: FAILED"
  exit 1
fi
echo "top: PASSED"

#!/bin/bash
# Outline, starting utilization and pin edges of the final database
set -u -o pipefail

odb=${1:-build/dpd/6_final.odb}
start=${2:-$(dirname "$odb")/2_2_floorplan.odb}
work=${3:-build/checks/pins}
mkdir -p "$work"
for file in "$odb" "$start"; do
  if [ ! -f "$file" ]; then
    echo "pins: FAIL database $file is missing"
    exit 1
  fi
done

# Run the floorplan check on the final database and keep its outline, utilization and pin findings
# The other findings of that check belong to check-floorplan and are only listed here.
echo "pins: floorplan check on $odb, starting utilization from $start"
CHECK_ODB=$odb START_ODB=$start openroad -no_init -exit scripts/check_floorplan.tcl >"$work/floorplan.log" 2>&1
failed=0
for finding in "outline" "starting utilization" "[0-9]+ pins on their edges"; do
  if grep -Eq "^check: ok   $finding" "$work/floorplan.log"; then
    echo "pins: $(grep -Em1 "^check: ok   $finding" "$work/floorplan.log" | cut -c13-)"
  else
    echo "pins: FAIL no passing line for '$finding'"
    failed=1
  fi
done
if grep -Eq "^check: FAIL (outline|starting utilization|port )" "$work/floorplan.log"; then
  grep -E "^check: FAIL (outline|starting utilization|port )" "$work/floorplan.log" | sed 's/^check: /pins: /'
  failed=1
fi
others=$(grep '^check: FAIL ' "$work/floorplan.log" | grep -Ev "^check: FAIL (outline|starting utilization|port )")
if [ -n "$others" ]; then
  echo "pins: other findings of the floorplan check, judged by check-floorplan:"
  echo "$others" | sed 's/^check: FAIL /pins:   /'
fi
if [ $failed -ne 0 ]; then
  echo "pins: FAILED"
  exit 1
fi
echo "pins: PASSED"

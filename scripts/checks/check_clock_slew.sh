#!/bin/bash
# Clock-tree slew of the final layout, where the constraints limit it
set -u -o pipefail

odb=${1:-build/dpd/6_final.odb}
sdc_dir=${2:-constraints}
work=${3:-build/checks/clock_slew}
corners="SS TT FF"

# Find clock-path slew limits, with continued lines joined and comments dropped
shopt -s nullglob
sdc_files=("$sdc_dir"/*.sdc)
if [ ${#sdc_files[@]} -eq 0 ]; then
  echo "slew: FAIL no SDC files in $sdc_dir"
  exit 1
fi
limited=""
for file in "${sdc_files[@]}"; do
  if sed -e ':a' -e '/\\$/N; s/\\\n/ /; ta' "$file" | grep -v '^[[:space:]]*#' |
      grep -Eq '^[[:space:]]*set_max_transition[[:space:]].*-clock_path'; then
    limited="$limited $file"
  fi
done
if [ -z "$limited" ]; then
  echo "slew: none of ${sdc_files[*]} limits the slew on clock paths (set_max_transition -clock_path)"
  echo "slew: NOT APPLICABLE, no clock-path slew limit to measure against (the Liberty limits are judged by the sign-off's electrical check)"
  exit 0
fi
echo "slew: clock-path slew limits in$limited"

# Measure every mode at every corner
if [ ! -f "$odb" ]; then
  echo "slew: FAIL database $odb is missing"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"
modes=$(grep -l create_clock "${sdc_files[@]}")
failed=0
for corner in $corners; do
  for sdc in $modes; do
    mode=$(basename "$sdc" .sdc)
    log=$work/${corner}_$mode.log
    echo "slew: measuring $mode at $corner"
    CHECK_ODB=$odb SLEW_CORNER=$corner SLEW_SDC=$sdc SLEW_SPEF=$work/final.spef \
      openroad -no_init -exit scripts/checks/clock_slew.tcl >"$log" 2>&1
    grep '^slew: ' "$log" | grep -v "^slew: $corner corner"
    if ! grep -q "^slew: passed at $corner in $mode" "$log"; then
      grep -q '^slew: FAIL' "$log" || echo "slew: FAIL the measurement did not finish (see $log)"
      failed=1
    fi
  done
done
if [ $failed -ne 0 ]; then
  echo "slew: FAILED"
  exit 1
fi
echo "slew: PASSED"

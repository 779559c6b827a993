#!/bin/bash
# Skew tolerance between the clock pins
set -u -o pipefail
odb=$1
views=$2
work=$3
minimum=${4:-15}
openroad="openroad -no_init -exit"
mkdir -p "$work"

# Read the hold slack between the clocks on the extracted layout
for corner in SS FF; do
  spef=$views/dpd_$(echo $corner | tr A-Z a-z).spef
  if ! FIGURES_ODB=$odb FIGURES_CORNER=$corner FIGURES_SPEF=$spef $openroad scripts/layout_figures.tcl \
      >"$work/figures_$corner.log" 2>&1; then
    echo "tolerance: FAIL the layout figures at $corner did not run"
    tail -3 "$work/figures_$corner.log"
    exit 1
  fi
done
python3 scripts/checks/clock_tolerance.py "$work/figures_SS.log" "$work/figures_FF.log" "$minimum"

#!/bin/bash
# The block's tolerance to skew between its clock pins: how late and how early axi_clk may reach its
# pin against core_clk, read as the hold slack between the clocks on the extracted layout at SS and FF.
# Each of the four must be at least the minimum (15 ps unless given).
# Usage: check_clock_tolerance.sh FINAL_ODB VIEWS_DIR WORK_DIR [MIN_PS]
set -u -o pipefail
odb=$1
views=$2
work=$3
minimum=${4:-15}
openroad="openroad -no_init -exit"
mkdir -p "$work"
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

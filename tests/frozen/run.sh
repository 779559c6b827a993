#!/bin/bash
# The release 1.1 frozen table must fail on a copy of the ECO database in which one cell has moved
# Usage: tests/frozen/run.sh ECO_BUILD WORK
set -u -o pipefail
eco=$1
work=$2
rm -rf "$work"
mkdir -p "$work"
if ! INPUT=$eco/6_final.odb OUTPUT=$work/6_final.odb openroad -no_init -exit tests/frozen/move_cell.tcl \
    >"$work/move.log" 2>&1; then
  echo "test: could not move a cell"
  tail -3 "$work/move.log"
  exit 1
fi
grep '^frozen: ' "$work/move.log"
ln -sf "$(realpath "$eco/6_final.gds")" "$work/6_final.gds"
signoff run signoff/dpd_eco.toml --only frozen -D eco="$work" --out "$work/signoff" >"$work/signoff.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' "$work/signoff.log"
if [ $status -eq 0 ]; then
  echo "test: the frozen table passed a database with a moved cell"
  exit 1
fi
if ! grep -q '^FAIL  *frozen' "$work/signoff.log"; then
  echo "test: the run failed, but not in the frozen check"
  exit 1
fi
echo "test: the frozen table fails on a moved cell, as it should"

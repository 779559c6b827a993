#!/bin/bash
# Frozen table against a moved cell
set -u -o pipefail
config=$1
variable=$2
eco=$3
work=$4
rm -rf "$work"
mkdir -p "$work"

# Move one cell in a copy of the ECO database
echo "test: moving a cell in a copy of $eco/6_final.odb"
if ! INPUT=$eco/6_final.odb OUTPUT=$work/6_final.odb openroad -no_init -exit tests/frozen/move_cell.tcl \
    >"$work/move.log" 2>&1; then
  echo "test: could not move a cell"
  tail -3 "$work/move.log"
  exit 1
fi
grep '^frozen: ' "$work/move.log"

# Run the frozen check of the configuration on the copy
ln -sf "$(realpath "$eco/6_final.gds")" "$work/6_final.gds"
signoff run "$config" --only frozen -D "$variable=$work" --out "$work/signoff" >"$work/signoff.log" 2>&1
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

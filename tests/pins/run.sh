#!/bin/bash
# Carried pin order against crowded pins
set -u -o pipefail
pins=$1
macros=$2
work=$3
rm -rf "$work"
mkdir -p "$work"

# Crowd two south pins of a copy of the released pins into one track
echo "test: crowding two south pins of a copy of $pins"
if ! INPUT=$pins OUTPUT=$work/crowded.odb openroad -no_init -exit tests/pins/crowd_pins.tcl >"$work/crowd.log" 2>&1; then
  echo "test: could not crowd the pins"
  tail -3 "$work/crowd.log"
  exit 1
fi
grep '^crowd: ' "$work/crowd.log"

# Carry them to the derivative's macro database, which must stop
cp "$macros" "$work/2_3_macros.odb"
BUILD_DIR=$work PINS_FROM=$work/crowded.odb FLOORPLAN_FROM= openroad -no_init -exit flow/pins.tcl >"$work/pins.log" 2>&1
status=$?
grep -E '^pins: |Error' "$work/pins.log"
if [ $status -eq 0 ]; then
  echo "test: the pin stage carried crowded pins without stopping"
  exit 1
fi
if ! grep -q "does not keep the order" "$work/pins.log"; then
  echo "test: the pin stage stopped, but not on the order"
  exit 1
fi
echo "test: the pin stage stops on pins that can't keep their order, as it should"

#!/bin/bash
# Feed the floorplan check broken databases and settings; each must fail
set -u
placed=$1
dir=$(dirname "$placed")
work=$dir/check_bad
mkdir -p "$work"
openroad="openroad -no_init -exit"
missed=0

expect_failure() {
  local name=$1 finding=$2 log=$work/$1.log
  shift 2
  if env "$@" $openroad scripts/check_floorplan.tcl >"$log" 2>&1; then
    echo "test: $name passed the check, which should have failed"
    missed=$((missed + 1))
  elif grep "check: FAIL" "$log" | grep -q "$finding"; then
    echo "test: $name fails as it should: $(grep 'check: FAIL' "$log" | grep -m1 "$finding" | cut -c13-)"
  elif grep -q "check: FAIL" "$log"; then
    echo "test: $name fails, but not on '$finding': $(grep -m1 'check: FAIL' "$log" | cut -c13-)"
    missed=$((missed + 1))
  else
    echo "test: $name crashed the check instead of failing it"
    tail -3 "$log"
    missed=$((missed + 1))
  fi
}

# Each variant with the finding that it must raise
while read -r variant finding; do
  echo "test: breaking $variant"
  if ! VARIANT=$variant INPUT=$placed OUTPUT=$work/$variant.odb $openroad tests/floorplan/break.tcl >"$work/$variant.break.log" 2>&1; then
    echo "test: could not build $variant"
    missed=$((missed + 1))
    continue
  fi
  expect_failure "$variant" "$finding" CHECK_ODB="$work/$variant.odb" START_ODB="$dir/2_2_floorplan.odb"
done <<'VARIANTS'
macro_low not flush with the core top
channel_narrow has a channel of 6.00 um
unmirrored is in no facing pair
pin_side is on the west edge
m7_open tracks open
chain_cut does not reach scan_out
chains_crossed does not reach scan_out
clocks_mixed mixes clocks
sync_end synchronizer first stage
VARIANTS

# A floorplan sized before cells were added
echo "test: breaking crowded"
if VARIANT=crowded INPUT=$dir/2_2_floorplan.odb OUTPUT=$work/crowded.odb $openroad tests/floorplan/break.tcl >"$work/crowded.break.log" 2>&1; then
  expect_failure crowded "starting utilization" CHECK_ODB="$placed" START_ODB="$work/crowded.odb"
else
  echo "test: could not build crowded"
  missed=$((missed + 1))
fi

# A flow setting off its target
sed 's/^set gram_channel .*/set gram_channel 8.0/' flow/settings.tcl >"$work/settings.tcl"
expect_failure setting_channel "setting gram_channel" CHECK_ODB="$placed" START_ODB="$dir/2_2_floorplan.odb" FLOW_SETTINGS="$work/settings.tcl"

if [ $missed -ne 0 ]; then
  echo "test: $missed broken inputs were not caught"
  exit 1
fi
echo "test: every broken input was caught"

#!/bin/bash
# Patched bench against an earlier netlist
set -u -o pipefail
work=$1
config=${2:-signoff/dpd_id.toml}
layout=${3:-id=build/dpd_eco}
rm -rf "$work"
mkdir -p "$(dirname "$work")"

# Simulate the configuration's bench on the earlier layout's netlist
echo "test: gatesim of $config with $layout"
signoff run "$config" --only gatesim -D "$layout" --out "$work" >"$work.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' "$work.log"
if [ $status -eq 0 ]; then
  echo "test: the patched bench passed on the earlier netlist"
  exit 1
fi
if ! grep -q '^FAIL  *gatesim' "$work.log"; then
  echo "test: the run failed, but not in gatesim"
  exit 1
fi

# The failure must be the ID read
found=$(grep -rhoE "register 0x000 reads 0x[0-9a-f]{8}, expected 0x[0-9a-f]{8}" "$work" | sort | uniq -c)
if [ -z "$found" ]; then
  echo "test: gatesim failed, but not on the ID register"
  exit 1
fi
echo "$found" | sed 's/^ */test: /'
echo "test: the patched bench fails on the earlier netlist, as it should"

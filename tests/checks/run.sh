#!/bin/bash
# Feed each of the project's checks a broken input; each must fail on its own finding
set -u
database=$1
work=${2:-build/checks/bad}
openroad="openroad -no_init -exit"
rm -rf "$work"
mkdir -p "$work"
missed=0

# Run one check, which must fail and print the finding
expect_failure() {
  local name=$1 finding=$2 log=$work/$1.log
  shift 2
  echo "test: running $name"
  if "$@" >"$log" 2>&1; then
    echo "test: $name passed the check, which should have failed"
    missed=$((missed + 1))
  elif grep 'FAIL' "$log" | grep -q "$finding"; then
    echo "test: $name fails as it should: $(grep 'FAIL' "$log" | grep -m1 "$finding")"
  elif grep -q 'FAIL' "$log"; then
    echo "test: $name fails, but not on '$finding': $(grep -m1 'FAIL' "$log")"
    missed=$((missed + 1))
  else
    echo "test: $name stopped without a finding"
    tail -3 "$log"
    missed=$((missed + 1))
  fi
}

# Build one broken database
broken() {
  local variant=$1
  if ! VARIANT=$variant INPUT=$database OUTPUT=$work/$variant.odb $openroad tests/checks/break.tcl \
      >"$work/$variant.break.log" 2>&1; then
    echo "test: could not build $variant"
    tail -3 "$work/$variant.break.log"
    missed=$((missed + 1))
    return 1
  fi
}

echo "test: breaking copies of $database"

# Scan: a flop held out of shift, and a cut chain
broken scan_enable_low &&
  expect_failure scan_enable_low "FAIL chain 3," scripts/checks/check_scan.sh "$work/scan_enable_low.odb" "$work/scan_enable_low"
broken scan_cut &&
  expect_failure scan_cut "chain 5 from scan_in" scripts/checks/check_scan.sh "$work/scan_cut.odb" "$work/scan_cut"

# Unknown control output: coef_valid loses its reset
mkdir -p "$work/xprop_rtl"
sed "s/coef_valid <= 1'b0;/coef_valid <= coef_valid;/" rtl/coef_out.sv >"$work/xprop_rtl/coef_out.sv"
if cmp -s rtl/coef_out.sv "$work/xprop_rtl/coef_out.sv"; then
  echo "test: the reset of coef_valid was not found in rtl/coef_out.sv"
  missed=$((missed + 1))
else
  expect_failure xprop_no_reset "unknown: coef_valid" scripts/checks/check_xprop.sh "$work/xprop" "$work/xprop_rtl"
fi

# Vt mix
broken slvt_heavy &&
  expect_failure slvt_heavy "SLVT share" env CHECK_ODB="$work/slvt_heavy.odb" $openroad scripts/checks/check_vt.tcl

# M7 tracks of the top
broken m7_signal &&
  expect_failure m7_signal "broken_m7_signal covers the top's track" \
    env CHECK_ODB="$work/m7_signal.odb" $openroad scripts/checks/check_m7.tcl
broken m7_supply_wide &&
  expect_failure m7_supply_wide "VDD metal .* is 80 nm wide" \
    env CHECK_ODB="$work/m7_supply_wide.odb" $openroad scripts/checks/check_m7.tcl

# Pin edges
broken pin_side &&
  expect_failure pin_side "port coef_valid is on the west edge" \
    scripts/checks/check_pins.sh "$work/pin_side.odb" "$(dirname "$database")/2_2_floorplan.odb" "$work/pins"

# Clock-tree slew, with a limit that no tree can meet
mkdir -p "$work/sdc"
for mode in func shift; do
  cp constraints/$mode.sdc "$work/sdc/"
  echo 'set_max_transition -clock_path 5 [all_clocks]' >>"$work/sdc/$mode.sdc"
done
expect_failure clock_slew_limit "limit 5.0 ps" scripts/checks/check_clock_slew.sh "$database" "$work/sdc" "$work/slew"

# Clock insertion: axi_clk delayed by a chain of buffers at its port
broken axi_clk_late &&
  expect_failure axi_clk_late "mean insertions differ" \
    env CLOCK_ODB="$work/axi_clk_late.odb" CLOCK_CORNER=SS $openroad scripts/clock_report.tcl

# Skew tolerance of the clock pins: the 1.0 layout, whose FF tolerance for a late axi_clk is under 15 ps
expect_failure clock_tolerance_1_0 "FAIL FF axi_clk may reach its pin [0-9.]* ps late" \
  scripts/checks/check_clock_tolerance.sh "$database" "$(dirname "$database")/views" "$work/tolerance"

# Hand-off views: a fast model that carries the slow delays, and an abstract with a pin renamed
views=$(dirname "$database")/views
mkdir -p "$work/views_slow_ff" "$work/views_lef_pin"
cp "$views"/dpd.lef "$views"/dpd.v "$views"/dpd.pins "$views"/dpd_ss.lib "$work/views_slow_ff/"
sed 's/^library (dpd_ss)/library (dpd_ff)/' "$views/dpd_ss.lib" >"$work/views_slow_ff/dpd_ff.lib"
expect_failure views_slow_ff "not below SS" scripts/checks/check_views.py "$work/views_slow_ff"
cp "$views"/dpd.v "$views"/dpd.pins "$views"/dpd_ss.lib "$views"/dpd_ff.lib "$work/views_lef_pin/"
sed 's/\bcoef_valid\b/coef_valid_x/' "$views/dpd.lef" >"$work/views_lef_pin/dpd.lef"
expect_failure views_lef_pin "coef_valid is in the netlist but not in the LEF" \
  scripts/checks/check_views.py "$work/views_lef_pin"

# An extra TT model that carries the slow delays
mkdir -p "$work/views_slow_tt"
cp "$views"/dpd.lef "$views"/dpd.v "$views"/dpd.pins "$views"/dpd_ss.lib "$views"/dpd_ff.lib "$work/views_slow_tt/"
sed 's/^library (dpd_ss)/library (dpd_tt)/' "$views/dpd_ss.lib" >"$work/views_slow_tt/dpd_tt.lib"
expect_failure views_slow_tt "not below func SS" scripts/checks/check_views.py "$work/views_slow_tt" dpd signoff/dpd.toml \
  --extra tt

# Views read by a top, at SS: a fast clock-to-output arc in the model, an M7 obstruction on a free track,
# and an OCV guard file without coef_ready
for case in views_top_arc views_top_m7 views_top_guard; do
  mkdir -p "$work/$case"
  for file in dpd.v dpd.lef dpd.pins dpd_ss.lib dpd_ss.spef dpd_ss_ocv.txt; do
    ln -sf "$(realpath "$views/$file")" "$work/$case/$file"
  done
done
rm "$work/views_top_arc/dpd_ss.lib"
python3 - "$views/dpd_ss.lib" "$work/views_top_arc/dpd_ss.lib" <<'EOF'
import re
import sys

# Halve the clock-to-output delays of coef_valid
text = open(sys.argv[1]).read()
start = text.index('pin("coef_valid")')
end = text.index("pin(", start + 1)
pattern = r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)'
scaled = re.sub(pattern, lambda match: match.group(1) + ",".join(f"{float(value) / 2:.5f}" for value in match.group(2).split(",")),
                text[start:end])
open(sys.argv[2], "w").write(text[:start] + scaled + text[end:])
EOF
rm "$work/views_top_m7/dpd.lef"
sed '/^ *LAYER M7 ;/a\        RECT 19.2 50 19.232 50.5 ;' "$views/dpd.lef" >"$work/views_top_m7/dpd.lef"
rm "$work/views_top_guard/dpd_ss_ocv.txt"
grep -v '^coef_ready ' "$views/dpd_ss_ocv.txt" >"$work/views_top_guard/dpd_ss_ocv.txt"
if cmp -s "$views/dpd_ss.lib" "$work/views_top_arc/dpd_ss.lib" || cmp -s "$views/dpd.lef" "$work/views_top_m7/dpd.lef" ||
    cmp -s "$views/dpd_ss_ocv.txt" "$work/views_top_guard/dpd_ss_ocv.txt"; then
  echo "test: the coef_valid arcs, the M7 obstructions or the coef_ready guard were not found in the views"
  missed=$((missed + 1))
else
  expect_failure views_top_arc "SS coef_valid setup slack .* optimistic by +[0-9][0-9][0-9]" \
    env TOP_CORNERS=SS scripts/checks/check_views_top.sh "$work/views_top_arc" "$work/views_top_arc/work"
  expect_failure views_top_m7 "M7 obstruction at x 19.200 to 19.232 um.* free track at x 19.216 um" \
    env TOP_CORNERS=SS scripts/checks/check_views_top.sh "$work/views_top_m7" "$work/views_top_m7/work"
  expect_failure views_top_guard "dpd_ss_ocv.txt gives no guard for coef_ready" \
    env TOP_CORNERS=SS scripts/checks/check_views_top.sh "$work/views_top_guard" "$work/views_top_guard/work"
fi

if [ $missed -ne 0 ]; then
  echo "test: $missed broken inputs were not caught"
  exit 1
fi
echo "test: every broken input was caught"

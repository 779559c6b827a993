#!/bin/bash
# Feed the reset fan-out check designs with a data register behind a synchronizer; each must fail
set -u
work=${1:-build/checks/reset_fanout_bad}
check=scripts/checks/check_reset_fanout.sh
rm -rf "$work"
mkdir -p "$work"
missed=0

# Run the check, which must fail and print the finding
expect_failure() {
  local name=$1 finding=$2 log=$work/$1.log
  shift 2
  echo "test: running $name"
  if env "$@" "$check" "$work/$name" ${netlist:-} >"$log" 2>&1; then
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

# Require a line of the log that shows a register sorted as it should be
expect_line() {
  local name=$1 line=$2
  if grep -q "$line" "$work/$name.log"; then
    echo "test: $name lists $(grep -m1 "$line" "$work/$name.log" | sed 's/^reset-fanout: //')"
  else
    echo "test: $name does not list '$line'"
    missed=$((missed + 1))
  fi
}

# A held byte cleared from the synchronizer output beside a port register
netlist="" expect_failure sync_data "rtl FAIL held\[0\] (D) from rst_sync_n" \
  FANOUT_TOP=sync_data FANOUT_FILES="rtl/reset_sync.sv rtl/stream_sink.sv tests/reset_fanout/sync_data.sv"
expect_line sync_data "rtl port-closing *u_sink.s_tready (D) from rst_sync_n"
expect_line sync_data "rtl synchronizer stage *u_rst_sync.reset (D) from rst_sync_n"
expect_line sync_data "FAIL rtl, 8 registers other than"

# The same as a gate netlist
netlist=tests/reset_fanout/sync_data_gates.v expect_failure sync_data_gates "netlist FAIL held\[0\] (D) from rst_sync_n" \
  FANOUT_TOP=sync_data FANOUT_FILES="rtl/reset_sync.sv rtl/stream_sink.sv tests/reset_fanout/sync_data.sv"
expect_line sync_data_gates "netlist port-closing *s_tready (D) from rst_sync_n"
expect_line sync_data_gates "netlist synchronizer stage *reset (D) from rst_sync_n"
expect_line sync_data_gates "netlist synchronizer stage *u_rst_sync.u_stage2 (D) from first_stage"

# A design without a synchronizer gives the walk no start
netlist="" expect_failure no_synchronizer "no synchronizer cell" \
  FANOUT_TOP=stream_sink FANOUT_FILES="rtl/stream_sink.sv"

# The synchronizer alone closes no port
netlist="" expect_failure synchronizer_alone "no port-closing register" \
  FANOUT_TOP=sync_only FANOUT_FILES="rtl/reset_sync.sv tests/reset_fanout/sync_only.sv"

# The coefficient port's data registers cleared with coef_valid
mkdir -p "$work/coef_rtl"
sed 's/^    if (rst) begin$/    if (clear) begin/' rtl/coef_out.sv >"$work/coef_rtl/coef_out.sv"
if cmp -s rtl/coef_out.sv "$work/coef_rtl/coef_out.sv"; then
  echo "test: the registered reset of the coefficient registers was not found in rtl/coef_out.sv"
  missed=$((missed + 1))
else
  netlist="" expect_failure coef_data_clear "rtl FAIL u_coef_out.coef_index\[0\] (D) from core_rst_sync_n" \
    FANOUT_RTL="$work/coef_rtl"
  expect_line coef_data_clear "rtl FAIL u_coef_out.coef_q\[17\]"
fi

if [ $missed -ne 0 ]; then
  echo "test: $missed findings were missed"
  exit 1
fi
echo "test: every bad design was caught"

#!/bin/sh
# Seeded faults for the front end unit benches
#
# Each line puts one known fault into a copy of a unit and expects its bench to fail, to show
# that the bench can see that kind of error. The RTL in rtl/ is never changed.

set -u

faults_dir="$BUILD/faults"
rm -rf "$faults_dir"
mkdir -p "$faults_dir"
units="stream_sink band_split halfband_decim capture_ctrl"
failed=0
number=0

while IFS='^' read -r unit bench pattern replacement; do
  case "$unit" in
    ''|'#'*) continue ;;
  esac
  number=$((number + 1))
  work="$faults_dir/$number"
  mkdir -p "$work"

  # Copy the units and seed the fault into one of them
  for name in $units; do
    cp "$RTL_DIR/$name.sv" "$work/$name.sv"
  done
  if ! grep -qF -- "$pattern" "$work/$unit.sv"; then
    echo "fault $number: pattern not found in $unit: $pattern"
    failed=1
    continue
  fi
  PATTERN="$pattern" REPLACEMENT="$replacement" python3 -c '
import os, sys
path = sys.argv[1]
text = open(path).read()
open(path, "w").write(text.replace(os.environ["PATTERN"], os.environ["REPLACEMENT"], 1))
' "$work/$unit.sv"

  # Build and run the bench against the faulty copy
  sources="$work/stream_sink.sv $work/band_split.sv $work/halfband_decim.sv $work/capture_ctrl.sv"
  if ! verilator --binary --timing -j 2 -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module "$bench" -Mdir "$work/obj" \
      $sources "$BENCH_DIR/front_ref_pkg.sv" "$BENCH_DIR/$bench.sv" > "$work/build.log" 2>&1; then
    echo "fault $number: bench $bench does not build, see $work/build.log"
    failed=1
    continue
  fi
  "$work/obj/V$bench" > "$work/run.log" 2>&1
  if grep -q "^PASS $bench" "$work/run.log"; then
    echo "fault $number: MISSED by $bench ($unit: $replacement)"
    failed=1
  else
    echo "fault $number: caught by $bench ($unit: $replacement)"
  fi
done <<'EOF'
# unit^bench^text^replacement
stream_sink^tb_stream_sink^if (!rst_sync_n || rst) begin^if (rst) begin
stream_sink^tb_stream_sink^out_valid <= s_tvalid & s_tready;^out_valid <= s_tvalid;
band_split^tb_band_decim^return 16'h7fff;^return 16'h8000;
band_split^tb_band_decim^band2_i <= neg_q;^band2_i <= in_q;
band_split^tb_band_decim^out_keep <= in_valid & ~phase[0];^out_keep <= in_valid & phase[0];
halfband_decim^tb_band_decim^25: return '{1'b0, 3'd5, 4'd2};^25: return '{1'b0, 3'd5, 4'd3};
halfband_decim^tb_band_decim^(stage3_sticky | stage3_whole[0])^(1'b1)
halfband_decim^tb_band_decim^      even_word <= '0;^      even_word <= even_word;
halfband_decim^tb_band_decim^centre = run_q ? centre_q_hold : odd_i[5];^centre = run_q ? odd_q[5] : odd_i[5];
halfband_decim^tb_band_decim^narrowed = rounded[16] ? 16'h8000 : 16'h7fff;^narrowed = rounded[15:0];
capture_ctrl^tb_capture_ctrl^16'd259^16'd255
capture_ctrl^tb_capture_ctrl^arm_offset[0] <= delay_max - delay1;^arm_offset[0] <= delay_max - delay2;
capture_ctrl^tb_capture_ctrl^capture_done <= active & (&complete) & ~capture_done;^capture_done <= active & (&complete);
capture_ctrl^tb_capture_ctrl^ && not_before(sample_index[0], sample_index[2])^
capture_ctrl^tb_front_chain^assign sample_valid = {obs1_valid, ref2_valid, ref1_valid};^assign sample_valid = {ref1_valid, ref2_valid, ref1_valid};
EOF

if [ "$failed" -ne 0 ]; then
  echo "FAIL seeded faults"
  exit 1
fi
echo "PASS seeded faults: $number faults, every one caught"

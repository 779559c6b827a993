#!/bin/bash
# Machine memory in use, sampled while a command runs
# Usage: scripts/watch_memory.sh LOG COMMAND...
# Writes one line per 10 s sample (seconds since start, MemTotal - MemAvailable in kB) to LOG, runs COMMAND,
# and prints the command's wall time and the peak of the samples. The exit status is the command's.
set -u
if [ $# -lt 2 ]; then
  echo "usage: scripts/watch_memory.sh LOG COMMAND..." >&2
  exit 2
fi
log=$1
shift
start=$(date +%s)
: >"$log" || { echo "memory: FAIL cannot write $log"; exit 1; }

# Take one sample now, then one every 10 s until the command ends
sample() {
  used=$(awk '/^MemTotal:/ {total = $2} /^MemAvailable:/ {available = $2} END {print total - available}' /proc/meminfo)
  echo "$(( $(date +%s) - start )) $used" >>"$log"
}
sample
(while sleep 10; do sample; done) &
sampler=$!
"$@"
status=$?
kill "$sampler" 2>/dev/null
wait "$sampler" 2>/dev/null
sample

# Report wall time and peak
seconds=$(( $(date +%s) - start ))
samples=$(wc -l <"$log")
read -r at peak < <(sort -k2 -n "$log" | tail -1)
if [ -z "${peak:-}" ]; then
  echo "memory: FAIL no sample in $log"
  exit 1
fi
printf 'memory: wall time %d h %02d min %02d s, exit status %d\n' $((seconds / 3600)) $((seconds % 3600 / 60)) \
  $((seconds % 60)) "$status"
awk -v peak="$peak" -v at="$at" -v samples="$samples" \
  'BEGIN {printf "memory: peak %.1f GiB in use at %d s, %d samples\n", peak / 1048576, at, samples}'
exit "$status"

#!/usr/bin/env bash
# Reset sequence of the top-level testbench at one core_clk period
# scripts/resets_run.sh LABEL FILE_LIST PERIOD_NS LOG exits 0 on a pass, 1 on a
# failed check, 2 where the run gave no verdict and 3 where the testbench's
# watchdog was the only failed check.
set -uo pipefail
label=$1
files=$2
period=$3
log=$4
name="resets on $label at $period ns"

[ -s "$files" ] || { echo "$name: FAIL no file list $files"; exit 2; }
[ -n "${SIMULATE_GATES:-}" ] || { echo "$name: FAIL SIMULATE_GATES must be set"; exit 2; }
rm -f "$log"

# The wall-clock limit only guards against a simulator that stops advancing.
# The testbench's own watchdog ends a run that hangs in simulated time.
start=$(date +%s)
timeout "${RESETS_WALL_LIMIT:-600}" $SIMULATE_GATES "$files" yapok_fht_tb +test=resets +period_ns=$period > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

[ -s "$log" ] || { echo "$name: FAIL no log, the simulator exited with $status after $seconds s"; exit 2; }
[ $status -ne 124 ] || { echo "$name: FAIL stopped after $seconds s of wall-clock time, see $log"; exit 2; }
last=$(grep '^resets: ' "$log" | tail -1)
checks=$(grep -c '^BENCH FAIL edge' "$log")
if [ "$checks" -eq 1 ] && grep -q '^BENCH FAIL edge [0-9]*: watchdog: ' "$log"; then
  echo "$name: FAIL on the watchdog in $seconds s, last step: ${last#resets: }"
  exit 3
fi
if grep -q 'BENCH FAIL' "$log"; then
  total=$(sed -n 's/.*BENCH FAIL \([0-9]*\) checks failed.*/\1/p' "$log" | head -1)
  echo "$name: FAIL in $seconds s, ${total:-$checks} failed checks, first: $(grep -m1 'BENCH FAIL' "$log")"
  echo "$name: last step: ${last#resets: }"
  exit 1
fi
if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log"; then
  echo "$name: pass in $seconds s, $(grep -m1 '^resets: [0-9]* phases' "$log" | cut -d' ' -f2-)"
  exit 0
fi
echo "$name: FAIL the simulator exited with $status after $seconds s with no verdict, see $log"
exit 2

#!/usr/bin/env bash
# Four-state run from X: no control output unknown after reset: scripts/xcheck.sh NETLIST WORK
set -uo pipefail
netlist=$1
work=$2

fail() {
  echo "xcheck: FAIL $*"
  exit 1
}

[ -s "$netlist" ] || fail "no netlist $netlist"
[ -n "${SIMULATE_GATES:-}" ] && [ -n "${GATE_MODELS:-}" ] || fail "SIMULATE_GATES and GATE_MODELS must be set"
mkdir -p "$work"

printf '%s\n' $GATE_MODELS "$(realpath "$netlist")" "$(realpath scripts/xcheck_tb.sv)" > "$work/files.f"
$SIMULATE_GATES "$work/files.f" xcheck_tb > "$work/sim.log" 2>&1
status=$?

if [ $status -eq 0 ] && grep -q '^XCHECK PASS' "$work/sim.log"; then
  echo "xcheck: pass, $(grep '^XCHECK PASS' "$work/sim.log" | cut -d' ' -f3-)"
  exit 0
fi
reason=$(grep -m1 '^XCHECK FAIL' "$work/sim.log" | cut -d' ' -f3-)
first=$(grep -m1 ' is unknown at ' "$work/sim.log")
fail "${reason:-the simulator stopped with exit $status, see $work/sim.log}${first:+, first: $first}"

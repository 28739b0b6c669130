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

# The netlist's top and its hop strobe width, for the bench
top=$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$netlist" | head -1)
channels=$(sed -n 's/^ *output \[\([0-9]*\):0\] fe_hop_strobe;.*/\1/p' "$netlist" | head -1)
[ -n "$top" ] && [ -n "$channels" ] || fail "$netlist has no top module with an fe_hop_strobe output"
printf '`define DUT_TOP %s\n`define DUT_CHANNELS %d\n' "$top" $((channels + 1)) > "$work/dut.svh"

printf '%s\n' $GATE_MODELS "$(realpath "$netlist")" "$(realpath "$work/dut.svh")" "$(realpath scripts/xcheck_tb.sv)" > "$work/files.f"
$SIMULATE_GATES "$work/files.f" xcheck_tb > "$work/sim.log" 2>&1
status=$?

if [ $status -eq 0 ] && grep -q '^XCHECK PASS' "$work/sim.log"; then
  echo "xcheck: pass, $(grep '^XCHECK PASS' "$work/sim.log" | cut -d' ' -f3-)"
  exit 0
fi
reason=$(grep -m1 '^XCHECK FAIL' "$work/sim.log" | cut -d' ' -f3-)
first=$(grep -m1 ' is unknown at ' "$work/sim.log")
fail "${reason:-the simulator stopped with exit $status, see $work/sim.log}${first:+, first: $first}"

#!/usr/bin/env bash
# Scan shift simulation through every chain: scripts/scan_shift.sh NETLIST CHAIN_REPORT WORK
set -uo pipefail
netlist=$1
chains=$2
work=$3

fail() {
  echo "scan-sim: FAIL $*"
  exit 1
}

[ -s "$netlist" ] || fail "no netlist $netlist"
[ -s "$chains" ] || fail "no chain report $chains"
[ -n "${SIMULATE_GATES:-}" ] && [ -n "${GATE_MODELS:-}" ] || fail "SIMULATE_GATES and GATE_MODELS must be set"
mkdir -p "$work"

# Chains of the report against the flops of the netlist
count=$(awk '$1 == "chain"' "$chains" | wc -l)
[ "$count" -eq 8 ] || fail "$chains lists $count chains, not 8"
listed=$(awk '$1 == "chain" {sum += $3} END {print sum}' "$chains")
# The spare flops stay off the chains until a metal fix stitches them in.
found=$(grep '^ sg13g2_sdf' "$netlist" | grep -vc '^ sg13g2_sdf[a-z0-9_]* spare_')
spares=$(grep -c '^ sg13g2_sdf[a-z0-9_]* spare_' "$netlist")
[ "$listed" -eq "$found" ] || fail "$chains chains $listed flops, the netlist holds $found scan flops besides $spares spares"
lengths=$(awk '$1 == "chain" {printf "+length%d=%d ", $2, $3}' "$chains")

# The netlist's top and its hop strobe width, for the bench
top=$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$netlist" | head -1)
channels=$(sed -n 's/^ *output \[\([0-9]*\):0\] fe_hop_strobe;.*/\1/p' "$netlist" | head -1)
[ -n "$top" ] && [ -n "$channels" ] || fail "$netlist has no top module with an fe_hop_strobe output"
printf '`define DUT_TOP %s\n`define DUT_CHANNELS %d\n' "$top" $((channels + 1)) > "$work/dut.svh"

# Bench
printf '%s\n' $GATE_MODELS "$(realpath "$netlist")" "$(realpath "$work/dut.svh")" "$(realpath scripts/scan_shift_tb.sv)" > "$work/files.f"
$SIMULATE_GATES "$work/files.f" scan_shift_tb $lengths > "$work/sim.log" 2>&1
status=$?

if [ $status -eq 0 ] && grep -q '^SCAN PASS' "$work/sim.log"; then
  echo "scan-sim: pass, $(grep '^SCAN PASS' "$work/sim.log" | cut -d' ' -f3-)"
  exit 0
fi
reason=$(grep -m1 '^SCAN FAIL' "$work/sim.log" | cut -d' ' -f3-)
fail "${reason:-the simulator stopped with exit $status, see $work/sim.log}"

#!/usr/bin/env bash
# Proves one unit's load gates open whenever their registers load:
# tools/gate_unit_proof.sh TOP WORK OPEN_DIR RTL_DIR [NAME=VALUE..]
# The unit is synthesized from RTL_DIR, with its gates, and proved equal to
# its RTL in OPEN_DIR, whose load gates are held open. Each gate is read as
# the enable of its flops, every input is free, and both sides start from a
# reset. NAME=VALUE pairs are the unit's parameters. Exit 0 equal, 1 different,
# anything else no answer. UNIT_DEFINES holds the level's defines and
# UNIT_THREADS the threads of each tool (4 if unset).
set -uo pipefail
top=$1
work=$2
open_dir=$(realpath "$3")
rtl_dir=$(realpath "$4")
shift 4
parameters=""
for pair in "$@"; do
  parameters="$parameters -G $pair"
done
defines=""
for name in ${UNIT_DEFINES:-}; do
  defines="$defines -D $name"
done
threads=${UNIT_THREADS:-4}

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
lib_flags="--lib $lib"
box_flags=""
libs="'$lib'"
for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
  lib_flags="$lib_flags --lib $sram/lib/${macro}_slow_1p08V_125C.lib"
  box_flags="$box_flags --blackbox $macro"
  libs="$libs, '$sram/lib/${macro}_slow_1p08V_125C.lib'"
done

# eqcheck refuses paths through a symbolic link and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
open_files=$(ls "$open_dir"/*.sv)
rtl_files=$(ls "$rtl_dir"/*.sv)

gatesyn ref --top "$top" $lib_flags $box_flags $parameters $defines -o "$work/in/ref.v" \
  --findings "$work/in/findings.txt" $open_files > "$work/ref.log" 2>&1 || { tail "$work/ref.log"; exit 4; }
gatesyn --top "$top" $lib_flags $box_flags $parameters $defines --same-polarity --registers keep --period 7143 \
  --threads $threads -o "$work/in/net.v" $rtl_files > "$work/synth.log" 2>&1 || { tail "$work/synth.log"; exit 4; }
grep -q sg13g2_slgcp "$work/in/net.v" || { echo "gate proof: $top has no clock gate in its netlist"; exit 4; }

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libs]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {test_mode: 0}
reset: {rst_n: 0}
reset_cycles: 2
clock_gates: as_enables
threads: $threads
budget_wall_s: 900
YAML

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1
code=$?
echo "gate proof: $top $* ${UNIT_DEFINES:-} exit $code: $(grep -m1 -o 'Verdict: [A-Z-]*' eqcheck.log)"
exit $code

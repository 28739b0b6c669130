#!/usr/bin/env bash
# Proves an ECO netlist equal to the base netlist: tools/eco_equivalence.sh BASE CANDIDATE WORK
set -euo pipefail
base=$1
candidate=$2
work=$3
threads=${EQUIVALENCE_THREADS:-4}

# eqcheck refuses paths through a symbolic link and inputs in its own folder
mkdir -p "$work/in"
work=$(realpath "$work")
cp "$base" "$work/in/base.v"
cp "$candidate" "$work/in/eco.v"
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
libs="'$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib'"
for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
  libs="$libs, '$sram/lib/${macro}_slow_1p08V_125C.lib'"
done

# Both are netlists of the same cells, so registers are paired by name and no
# input is held, which compares scan and the test bypasses too.
cat > "$work/job.yaml" <<YAML
input_paths: ['in/base.v', 'in/eco.v']
verilog_design1_top: 'yapok_fht'
verilog_design2_top: 'yapok_fht'
liberty_files: [$libs]
registers: paired
clock: ['core_clk', 'reg_clk']
threads: $threads
budget_wall_s: 900
YAML

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$?
tail -8 eqcheck.log
exit $status

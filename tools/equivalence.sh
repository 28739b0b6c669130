#!/usr/bin/env bash
# Proves a netlist of the layout equal to the RTL:
# tools/equivalence.sh NETLIST WORK [TOP DESIGN_JSON]
# Scan is compared in functional mode: scan_en and test_mode are held at 0 and
# the scan outputs, which the RTL ties low, are left out on both sides.
set -euo pipefail
netlist=$1
work=$2
top=${3:-yapok_fht}
design=${4:-design.json}

# eqcheck refuses paths through a symbolic link and inputs in its own folder
mkdir -p "$work/in"
work=$(realpath "$work")
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
macros="RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
defines=$(python3 -c 'import json, sys; print(" ".join("-D " + name for name in json.load(open(sys.argv[1])).get("defines") or []))' "$design")

libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
lib_flags="--lib $libs"
box_flags=""
for macro in $macros; do
  libs="$libs $sram/lib/${macro}_slow_1p08V_125C.lib"
  lib_flags="$lib_flags --lib $sram/lib/${macro}_slow_1p08V_125C.lib"
  box_flags="$box_flags --blackbox $macro"
done

# Reference from the RTL, macros as black boxes
gatesyn ref --top $top $lib_flags $box_flags $defines --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $rtl

# The netlist without its scan outputs
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(');', 1)
ports = [p.strip() for p in head.split('(', 1)[1].split(',')]
ports = [p for p in ports if p != 'scan_out']
head = head.split('(', 1)[0] + '(' + ',\n    '.join(ports)
body = re.sub(r'^\s*output \[7:0\] scan_out;', ' wire [7:0] scan_out;', body, count=1, flags=re.M)
open(sys.argv[2], 'w').write(head + ');' + body)
PY

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
budget_wall_s: 900
YAML

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$?
tail -15 eqcheck.log
exit $status

#!/usr/bin/env bash
# Proves a mutated unit equal to the frozen RTL: tools/mutant_equivalence.sh PATCH TOP WORK [reset]
# The patch is applied to a copy of rtl/. The mutant is synthesized and that
# netlist is proved equal to the mutant's own RTL, then to the original RTL,
# so the chain covers RTL against RTL. With "reset" both runs start from two
# cycles of rst_n low. Exit 0 only if both proofs pass.
set -uo pipefail
patch_file=$(realpath "$1")
top=$2
work=$3
reset=${4:-}

lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
rtl_files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"]))')

# eqcheck refuses paths through a symbolic link and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in" "$work/mutant"
work=$(realpath "$work")
cp -r rtl "$work/mutant/"
(cd "$work/mutant" && patch -s -p1 < "$patch_file") || { echo "mutant: the patch does not apply"; exit 4; }
mutant_files=$(for file in $rtl_files; do echo "$work/mutant/$file"; done)

gatesyn ref --top "$top" --lib "$lib" -o "$work/in/original.v" --findings "$work/in/original.findings" \
  $rtl_files > "$work/ref_original.log" 2>&1 || { tail "$work/ref_original.log"; exit 4; }
gatesyn ref --top "$top" --lib "$lib" -o "$work/in/mutant_ref.v" --findings "$work/in/mutant.findings" \
  $mutant_files > "$work/ref_mutant.log" 2>&1 || { tail "$work/ref_mutant.log"; exit 4; }
gatesyn --top "$top" --lib "$lib" --same-polarity --registers keep --provable --period 7143 --threads 4 \
  --stages "$work/in/stages" -o "$work/in/mutant_net.v" $mutant_files > "$work/synth.log" 2>&1 \
  || { tail "$work/synth.log"; exit 4; }

reset_lines=""
if [ "$reset" = reset ]; then
  reset_lines=$'reset: {rst_n: 0}\nreset_cycles: 2'
fi

cd "$work"
status=0
for pair in "mutant_self mutant_ref.v" "original_vs_mutant original.v"; do
  set -- $pair
  cat > "$1.yaml" <<YAML
input_paths:
  - ['in/$2', 'in/$2.boxes']
  - ['in/mutant_net.v', 'in/$2.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
threads: 4
budget_wall_s: 1200
$reset_lines
YAML
  eqcheck --config "$1.yaml" > "$1.log" 2>&1
  code=$?
  echo "mutant: $1 exit $code: $(grep -m1 -o 'Verdict: [A-Z-]*' "$1.log")"
  [ $code -ne 0 ] && status=$code
done
exit $status

#!/usr/bin/env bash
# Gate-level bench run: tools/gate_sim.sh FILE_LIST TOP [PLUSARGS..]
# The kit's cell models run from X with their specify blocks off, so the
# netlist is simulated without delays.
set -euo pipefail
file_list=$1
top=$2
shift 2
exec poppy sim -f "$file_list" --top "$top" -nospecify --threads 2 --build-threads 2 "$@"

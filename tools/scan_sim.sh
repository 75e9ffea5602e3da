#!/usr/bin/env bash
# scan_sim.sh WORK_DIR TOP FILE...: compiles and runs a netlist bench in the simulator, from X, without timing
set -euo pipefail
work=$1
top=$2
shift 2
printf '%s\n' "$@" > "$work/files.f"
cd "$work"
exec "${SIM:-poppy}" sim -f files.f --top "$top" -nospecify --seed 1

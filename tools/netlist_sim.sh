#!/usr/bin/env bash
# netlist_sim.sh WORK_DIR TOPS FILE_LIST [PLUSARG...]: compiles and runs a netlist bench in the simulator, in
# four states from X, without timing (zero delay). TOPS is a comma-separated list of root modules; the
# simulation's output goes to standard output. NETLIST_SIM_THREADS (4) caps the simulator's threads in all:
# beside its --threads it was seen to keep one more, and --build-threads adds more again unless it is 1.
set -euo pipefail
work=$1
tops=$2
list=$3
shift 3
top_args=()
IFS=, read -r -a names <<< "$tops"
for name in "${names[@]}"; do
  top_args+=(--top "$name")
done
cap=${NETLIST_SIM_THREADS:-4}
threads=$(( cap > 1 ? cap - 1 : 1 ))
cd "$work"
exec "${SIM:-poppy}" sim -f "$list" "${top_args[@]}" -nospecify --seed 1 --threads "$threads" --build-threads 1 "$@"

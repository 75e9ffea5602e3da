#!/usr/bin/env bash
# netlist_sim.sh WORK_DIR TOPS FILE_LIST [PLUSARG...]: runs a netlist bench in four states from X at zero
# delay, with the comma-separated TOPS as root modules, within NETLIST_SIM_THREADS (4) threads in all
# (tools/README.rst, Netlist simulation)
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

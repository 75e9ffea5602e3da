#!/bin/sh
list=$1
top=$2
shift 2
threads=
if [ -n "${SIM_THREADS:-}" ]; then
  threads="--threads $SIM_THREADS --build-threads $SIM_THREADS"
fi
# shellcheck disable=SC2086
exec poppy sim -f "$list" --top "$top" --seed "${SEED:-1}" $threads "$@"

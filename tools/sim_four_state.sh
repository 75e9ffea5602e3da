#!/bin/sh
list=$1
top=$2
shift 2
exec poppy sim -f "$list" --top "$top" --seed "${SEED:-1}" "$@"

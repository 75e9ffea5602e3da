#!/bin/sh
exec poppy sim -f "$1" --top "$2" --seed "${SEED:-1}"

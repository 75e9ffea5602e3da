#!/bin/bash
# SIM is called as "$SIM FILE_LIST TOP PLUSARGS" with SEED in its environment
set -u

if [ -z "${SIM:-}" ]; then
  echo "four_state_run: SIM is not set, no four-state simulation was run" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
work=${FOUR_STATE_DIR:-$root/build/four_state}
test=${TEST:-random}
bench_seed=${BENCH_SEED:-3}
sim_seeds=${SIM_SEEDS:-1 2 3 4 5 6 7 8}
time_limit=${TIME_LIMIT:-900}
mkdir -p "$work"

variant=clean
list=$work/$variant.f
if [ "${1:-}" = "--bad-input" ]; then
  variant=race
  list=$work/$variant.f
  echo "+define+RESET_ON_CLOCK_EDGE" > "$list"
else
  : > "$list"
fi

# design and bench files as the sign-off configuration lists them, macro and clock gate models first
ls "$root"/sim/*.v >> "$list" || exit 2
python3 - "$root" >> "$list" <<'PY' || exit 2
import json, sys
root = sys.argv[1]
design = json.load(open(f"{root}/design.json"))
for name in design["files"] + design["bench"]["files"]:
    print(f"{root}/{name}")
PY
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$root/design.json") \
  || exit 2

status=0
for seed in $sim_seeds; do
  log=$work/${variant}_${test}_${bench_seed}_$seed.log
  rm -f "$log"
  SEED=$seed timeout "$time_limit" $SIM "$list" ipe_tb "+test=$test" "+seed=$bench_seed" "+period_ns=$period" \
    > "$log" 2>&1
  code=$?
  last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "^BENCH FAIL" "$log"; then
    echo "four_state_run: $test seed $bench_seed, scheduling seed $seed failed (exit $code), log in $log" >&2
    grep -m 3 "^BENCH FAIL" "$log" >&2
    status=1
  else
    echo "four_state_run: $test seed $bench_seed, scheduling seed $seed passed"
  fi
done
exit $status

#!/bin/bash
# usage: scripts/mutant_replay.sh PATCH...
# Each PATCH applies with patch -p1 to the patched copy of release 1.1 (a/rtl/..., b/rtl/...).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
src=$root/build/eco/src
work=${REPLAY_DIR:-$root/build/eco/mutant_replay}
jobs=${JOBS:-4}
time_limit=${TIME_LIMIT:-60}

if [ $# -eq 0 ]; then
  echo "mutant_replay: no mutant patch given" >&2
  exit 2
fi
if [ ! -f "$src/design.json" ]; then
  echo "mutant_replay: $src/design.json is missing, make eco-src writes it" >&2
  exit 2
fi
command -v verilator > /dev/null || { echo "mutant_replay: verilator not found" >&2; exit 2; }
for patch in "$@"; do
  [ -f "$patch" ] || { echo "mutant_replay: $patch not found" >&2; exit 2; }
done

# sources, bench files and runs as the copy's design description names them
mkdir -p "$work"
python3 - "$src/design.json" > "$work/design.txt" <<'PY' || exit 2
import json, sys
design = json.load(open(sys.argv[1]))
prefix = "build/eco/src/"
for name in design["files"] + design["bench"]["files"]:
    if not name.startswith(prefix):
        sys.exit(f"{name} lies outside the patched copy")
    print("file", name[len(prefix):])
print("top", design["bench"]["top"])
print("period", design["clocks"][0]["period_ns"])
for plusargs in design["bench"]["plusargs"]:
    print("run", plusargs)
PY
mapfile -t files < <(sed -n 's/^file //p' "$work/design.txt")
mapfile -t runs < <(sed -n 's/^run //p' "$work/design.txt")
top=$(sed -n 's/^top //p' "$work/design.txt")
period=$(sed -n 's/^period //p' "$work/design.txt")

# fresh copy, optionally mutated, built as the sign-off bench builds it
build() {
  local name=$1 patch=$2 dir=$work/$1
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$src" "$dir/src"
  if [ -n "$patch" ] && ! patch -s -p1 -d "$dir/src" --no-backup-if-mismatch < "$patch" > "$dir/patch.log" 2>&1; then
    echo "mutant_replay: $patch does not apply to the patched copy" >&2
    cat "$dir/patch.log" >&2
    return 1
  fi
  (cd "$dir/src" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module "$top" \
     -Itb -Irtl --Mdir "$dir/obj" -o bench -j "$jobs" sim/*.v "${files[@]}") > "$dir/build.log" 2>&1 || {
    echo "mutant_replay: $name does not build, log in $dir/build.log" >&2
    tail -20 "$dir/build.log" >&2
    return 1
  }
}

# one run from the project's root, with the all-ones start of the sign-off mutant runs
run_one() {
  local dir=$1 index=$2 log
  log=$dir/run$index.log
  # shellcheck disable=SC2086
  (cd "$root" && timeout "$time_limit" "$dir/obj/bench" +verilator+seed+1 +verilator+rand+reset+1 \
     ${runs[$index]} "+period_ns=$period") > "$log" 2>&1
  echo $? > "$dir/run$index.code"
}

# prints the names of the failing runs, each with its first failure line
judge() {
  local dir=$1 index log code last name first
  for index in "${!runs[@]}"; do
    log=$dir/run$index.log
    code=$(cat "$dir/run$index.code" 2>/dev/null || echo missing)
    last=$(grep -E "^BENCH (PASS|FAIL)" "$log" 2>/dev/null | tail -n 1)
    if [ "$code" != 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE "^BENCH FAIL|%Error|Assertion failed" "$log"; then
      name=$(echo "${runs[$index]}" | sed 's/^+//; s/ +/,/g')
      first=$(grep -m 1 -E "BENCH FAIL|%Error|Assertion failed" "$log")
      [ "$code" = 124 ] && first="no end within $time_limit s"
      echo "$name	${first:-exit $code}"
    fi
  done
}

replay() {
  local dir=$work/$1 index
  for index in "${!runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run_one "$dir" "$index" &
  done
  wait
  judge "$dir" > "$dir/failed.txt"
}

status=0

build unmutated "" || exit 1
replay unmutated
if [ -s "$work/unmutated/failed.txt" ]; then
  echo "mutant_replay: the unmutated copy fails:" >&2
  cat "$work/unmutated/failed.txt" >&2
  status=1
else
  echo "mutant_replay: the unmutated copy passes ${#runs[@]} runs"
fi

for patch in "$@"; do
  name=$(basename "$patch" .patch)
  if ! build "$name" "$patch"; then
    echo "ERROR    $name"
    status=1
    continue
  fi
  replay "$name"
  if [ -s "$work/$name/failed.txt" ]; then
    caught_by=$(cut -f 1 "$work/$name/failed.txt" | paste -sd ' ')
    echo "CAUGHT   $name by $caught_by"
    head -n 1 "$work/$name/failed.txt" | cut -f 2 | sed 's/^/         /'
  else
    echo "SURVIVED $name"
    status=1
  fi
done

exit $status

#!/bin/bash
# mutants of the install-bit ECO, each caught by a bench run of its patched copy or proved equivalent
# usage: eco_mutants.sh [--cases DIR] [--only NAME]
#        eco_mutants.sh --proof NAME [--with PATCH]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
src=${ECO_SRC:-$root/build/eco/src}
work=${ECO_MUTANT_DIR:-$root/build/eco/mutants}
cases=$root/tests/cases/eco_mutants
only=
jobs=4
run_limit=${RUN_LIMIT:-300}

while [ $# -gt 0 ]; do
  case $1 in
    --cases) cases=$(cd "$2" && pwd) || exit 2; shift 2 ;;
    --only) only=$2; shift 2 ;;
    --one) mode=one; name=$2; shift 2 ;;
    --proof) mode=proof; name=$2; shift 2 ;;
    --with) with=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); shift 2 ;;
    *) echo "eco_mutants: unknown argument $1" >&2; exit 2 ;;
  esac
done

# one copy: build, then runs until the first failure; writes its verdict to $work/NAME/verdict
judge() {
  local name=$1 dir=$work/$1
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$src" "$dir/src"
  if [ "$name" != base ] && ! patch -s -p1 -d "$dir/src" --no-backup-if-mismatch < "$cases/$name.patch" \
       > "$dir/patch.log" 2>&1; then
    echo "ERROR $name (patch does not apply)" > "$dir/verdict"
    return
  fi

  # the copy's design description names the files under build/eco/src, which the mutant's copy replaces
  python3 - "$dir/src/design.json" "$root" "$src" "$dir/src" > "$dir/files" <<'PY' \
    || { echo "ERROR $name (design.json)" > "$dir/verdict"; return; }
import json, os, sys
design = json.load(open(sys.argv[1]))
root, prefix, copy = sys.argv[2:5]
def moved(path):
    full = os.path.join(root, path)
    return copy + full[len(prefix):] if full.startswith(prefix + "/") else full
for name in sorted(os.listdir(os.path.join(copy, "sim"))):
    print("F", os.path.join(copy, "sim", name))
for name in design["files"] + design["bench"]["files"]:
    print("F", moved(name))
print("T", design["bench"]["top"])
print("P", design["clocks"][0]["period_ns"])
for line in design["bench"]["plusargs"]:
    print("R", line)
PY
  local files top period
  files=$(awk '$1 == "F" {print $2}' "$dir/files")
  top=$(awk '$1 == "T" {print $2}' "$dir/files")
  period=$(awk '$1 == "P" {print $2}' "$dir/files")

  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
       -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
       --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --build-jobs 1 \
       --Mdir "$dir/obj" --top-module "$top" -o bench $files > "$dir/build.log" 2>&1; then
    echo "ERROR $name (build, see $dir/build.log)" > "$dir/verdict"
    return
  fi

  local plusarg run log code last
  while read -r plusarg; do
    run=${plusarg#+test=}
    log=$dir/$run.log
    timeout "$run_limit" "$dir/obj/bench" +verilator+seed+1 $plusarg +period_ns=$period > "$log" 2>&1
    code=$?
    last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
    if [ $code -eq 124 ]; then
      echo "ERROR $name ($run timed out after $run_limit s)" > "$dir/verdict"
      return
    fi
    if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "^BENCH FAIL" "$log"; then
      echo "CAUGHT $name ($run)" > "$dir/verdict"
      grep -m 1 "^BENCH FAIL" "$log" > "$dir/first_fail"
      return
    fi
  done < <(awk '$1 == "R" {print $2}' "$dir/files")

  if [ "$name" = base ]; then
    echo "PASS base" > "$dir/verdict"
    return
  fi
  if [ ! -f "$cases/$name.sby" ]; then
    echo "SURVIVED $name" > "$dir/verdict"
    return
  fi

  prove "$name" "$dir/src" "$dir/proof" > /dev/null
  if [ $? -eq 0 ]; then
    echo "EQUIVALENT $name (proof)" > "$dir/verdict"
  else
    echo "SURVIVED $name (proof did not pass: $(grep -m 1 -o 'DONE ([A-Z]*' "$dir/proof/sby.log" || echo no verdict))" \
      > "$dir/verdict"
  fi
}

# the proof NAME.sby on the original modules and those of the mutated copy MUTANT; only PASS passes
prove() {
  local name=$1 mutant=$2 proof=$3
  rm -rf "$proof"
  mkdir -p "$proof/original" "$proof/mutant"
  cp "$src"/rtl/*.v "$src"/sim/*.v "$proof/original/"
  cp "$mutant"/rtl/*.v "$proof/mutant/"
  cp "$cases/$name.sby" "$cases/${name}_miter.sv" "$proof/" || return 1
  (cd "$proof" && timeout 1800 sby -f "$name.sby" > sby.log 2>&1)
  grep -m 1 "DONE (" "$proof/sby.log"
  grep -q "DONE (PASS" "$proof/sby.log"
}

if [ "${mode:-}" = proof ]; then
  dir=$work/proof_$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$src" "$dir/src"
  patch -s -p1 -d "$dir/src" --no-backup-if-mismatch < "${with:-$cases/$name.patch}" || exit 2
  prove "$name" "$dir/src" "$dir/proof"
  status=$?
  [ $status -eq 0 ] && echo "eco_mutants: proof $name passed" || echo "eco_mutants: proof $name failed, log in $dir/proof/sby.log" >&2
  exit $status
fi

if [ "${mode:-}" = one ]; then
  judge "$name"
  exit 0
fi

[ -f "$src/design.json" ] || { echo "eco_mutants: $src/design.json missing, run make eco-src" >&2; exit 2; }
command -v verilator > /dev/null || { echo "eco_mutants: verilator not found" >&2; exit 2; }
names=$(cd "$cases" && ls *.patch 2> /dev/null | sed 's/\.patch$//')
[ -n "$only" ] && names=$only
[ -n "$names" ] || { echo "eco_mutants: no mutants in $cases" >&2; exit 2; }
mkdir -p "$work"

printf '%s\n' base $names | xargs -P $jobs -n 1 "$0" --cases "$cases" --one

status=0
base=$(cat "$work/base/verdict" 2> /dev/null)
if [ "$base" != "PASS base" ]; then
  echo "eco_mutants: the unmutated copy does not pass: ${base:-no verdict}" >&2
  status=1
else
  echo "PASS base (every run of the unmutated copy)"
fi
for name in $names; do
  verdict=$(cat "$work/$name/verdict" 2> /dev/null || echo "ERROR $name (no verdict)")
  echo "$verdict"
  case $verdict in
    CAUGHT*|EQUIVALENT*) ;;
    *) status=1 ;;
  esac
done
exit $status

#!/bin/bash
# four-state reset check of ipe, with SIM called as "$SIM FILE_LIST TOP"
# usage: reset_x_check.sh [--bad-input] [--source DIR]
set -u

if [ -z "${SIM:-}" ]; then
  echo "reset_x_check: SIM is not set, no four-state simulation was run" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
work=${RESET_X_DIR:-$root/build/reset_x}
source=$root
bad=0
while [ $# -gt 0 ]; do
  case $1 in
    --bad-input) bad=1; shift ;;
    --source) source=$(cd "${2:-}" 2> /dev/null && pwd) || { echo "reset_x_check: no folder ${2:-}" >&2; exit 2; }
              shift 2 ;;
    *) echo "reset_x_check: unknown argument $1" >&2; exit 2 ;;
  esac
done
mkdir -p "$work"

top=ipe_reset_x_tb
list=$work/files.f
ls "$source"/rtl/*.v "$source"/sim/*.v > "$list" || exit 2
echo "$source/tb/ipe_reset_x_tb.sv" >> "$list"
if [ $bad -eq 1 ]; then
  top=reset_x_bad_input
  echo "$root/tests/cases/reset_x_bad_input.sv" >> "$list"
fi

log=$work/$top.log
$SIM "$list" "$top" > "$log" 2>&1
status=$?
grep -E "RESET X (PASS|FAIL)" "$log"

if [ $status -ne 0 ] || ! grep -q "^RESET X PASS" "$log"; then
  echo "reset_x_check: $top failed (exit $status), log in $log" >&2
  exit 1
fi
echo "reset_x_check: $top passed"

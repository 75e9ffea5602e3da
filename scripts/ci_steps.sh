#!/usr/bin/env bash
# runs every check of a landing in order and prints the tally line
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_CORES:-8}
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "-- $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "-- $name: FAILED in $((SECONDS - start)) s"
  fi
}

step "sign-off lock, design, bench, mutants and coverage" \
  signoff run signoff/ipe.toml --only lock,design,bench,mutants,coverage -j "$threads" --out build/signoff/ci-function
step "release 1.1: the patched copy" make eco-src
step "release 1.1: sign-off lock, design and bench on the patched copy" \
  signoff run signoff/ipe_eco.toml --only lock,design,bench -j "$threads" --out build/signoff/ci-eco-function
step "release 1.3: the grade's copy" make grade-src
step "release 1.3: sign-off lock and design at 1.0 ns" \
  signoff run signoff/ipe_1ghz.toml --only lock,design -j "$threads" --out build/signoff/ci-1ghz-function
step "release 1.6: the patched copy of release 1.4" make fix-src
step "release 1.6: sign-off lock, design and bench on the patched copy" \
  signoff run signoff/ipe_power.toml --only lock,design,bench -j "$threads" --out build/signoff/ci-power-function
step "releases 1.4 and 1.5: wiring and power checks reject their bad cases" make route-changes-case power-kinds-case
step "release 1.7: the patched copy of release 1.5" make fix-1ghz-src
step "release 1.7: sign-off lock, design and bench on the patched copy" \
  signoff run signoff/ipe_1ghz_power.toml --only lock,design,bench -j "$threads" --out build/signoff/ci-1ghz-power-function
step "releases 1.6 and 1.7: the bench case of the mend fails on the RTL of releases 1.4 and 1.5" \
  make fix-bench-case fix-1ghz-bench-case
step "activity-share report rejects its bad cases" make activity-shares-case
step "release 1.4: read capture check on releases 1.4 and 1.1, and its bad cases" make check-read-capture check-read-capture-case
step "four-state reset check and its bad input" make reset-x
step "release 1.1: four-state reset check and its bad inputs" make eco-reset-x
step "release 1.1: the mutant harness rejects an inert mutant" make eco-mutants-case
step "release 1.1: the replay of the sign-off survivors rejects an inert patch" make mutant-replay-case
step "four-state bench run random at seed 3 and its bad input" make bench-four-state
step "synthesis, floorplan and placement" make NUM_CORES="$threads" synth floorplan place
step "floorplan and scan targets" make check-floorplan
step "floorplan check rejects its bad case" make check-floorplan-case
step "layout checks reject their bad cases" make check-cases
step "placed netlist equivalent to the RTL" make NUM_CORES="$threads" equiv
step "early sign-off on the placed design" make early
step "clock tree stage and its netlist equivalent to the RTL" \
  make NUM_CORES="$threads" cts equiv-cts
step "release 1.3: synthesis, floorplan and placement at 1.0 ns, early sign-off" \
  make NUM_CORES="$threads" grade-early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

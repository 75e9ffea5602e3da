#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/model}
threads=${MODEL_THREADS:-3}
mkdir -p "$out" || exit 1
status=0

# model name, seeded fault number (0 is the correct model), the report expected for the fault
check() {
  name=$1
  fault=$2
  expected=${3:-}
  base=$out/${name}_fault$fault
  sed "s/^  FAULT : 0;/  FAULT : $fault;/" "$here/$name.m" > "$base.m"
  if ! grep -q "^  FAULT : $fault;" "$base.m"; then
    echo "FAIL $name fault $fault: switch not found"
    status=1
    return
  fi
  if ! rumur --threads "$threads" --deadlock-detection off "$base.m" -o "$base.c" > "$base.rumur.log" 2>&1 ||
     ! cc -O2 -mcx16 -o "$base" "$base.c" -lpthread > "$base.cc.log" 2>&1; then
    echo "FAIL $name fault $fault: model does not build, see $base.rumur.log"
    status=1
    return
  fi
  timeout 300 "$base" > "$base.log" 2>&1
  result=$?
  states=$(grep -o "[0-9]* states" "$base.log" | tail -1)
  if [ "$fault" -eq 0 ] && [ $result -eq 0 ] && grep -q "No error found" "$base.log"; then
    echo "PASS $name ($states)"
  elif [ "$fault" -ne 0 ] && [ $result -eq 1 ] && grep -qE "$expected" "$base.log"; then
    echo "PASS $name fault $fault caught: $(grep -m1 -E "$expected" "$base.log" | sed 's/^[[:space:]]*//')"
  else
    echo "FAIL $name fault $fault: exit $result, see $base.log"
    status=1
  fi
}

check refill_messages 0
check refill_pipeline 0

check refill_messages 1 "read of a slot that does not hold the key's tag"
check refill_messages 2 "beat for an entry with no fetch|beat of an earlier fetch"
check refill_messages 3 "read of a half-written slot"
check refill_messages 4 "read returned stale data"
check refill_messages 5 "liveness property .* violated"

check refill_pipeline 1 "a referenced slot is never the target of a fill"
check refill_pipeline 2 "a referenced slot is never the target of a fill"
check refill_pipeline 3 "miss answer for a context that is not missing"
check refill_pipeline 4 "read of stale or half-written data"
check refill_pipeline 5 "parked context left waiting on a finished fill"
check refill_pipeline 7 "parked context left waiting on a finished fill"

exit $status

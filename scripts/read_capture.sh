#!/bin/bash
# usage: scripts/read_capture.sh SOURCE_DIR
# SOURCE_DIR holds rtl/, tb/, sim/ and design.json, as make eco-src and make power-src write them.
# SIM is called as "$SIM FILE_LIST TOP PLUSARGS".
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
src=${1:-}
work=${READ_CAPTURE_DIR:-$root/build/read_capture}
jobs=${JOBS:-2}
time_limit=${TIME_LIMIT:-300}
monitor=$root/scripts/read_capture_monitor.sv

if [ -z "${SIM:-}" ]; then
  echo "read_capture: SIM is not set, no simulation was run" >&2
  exit 2
fi
if [ -z "$src" ] || [ ! -f "$src/design.json" ]; then
  echo "read_capture: no design.json in '$src'" >&2
  exit 2
fi
src=$(cd "$src" && pwd)
rm -rf "$work"
mkdir -p "$work"

# bench top, period and runs of the design description, its files taken from SOURCE_DIR
python3 - "$src" > "$work/design.txt" <<'PY' || exit 2
import json, os, sys
src = sys.argv[1]
design = json.load(open(os.path.join(src, "design.json")))
names = design["files"] + design["bench"]["files"]
prefix = os.path.commonpath(names)
for name in names:
    print("file", os.path.join(src, os.path.relpath(name, prefix)))
print("top", design["bench"]["top"])
print("period", design["clocks"][0]["period_ns"])
for plusargs in design["bench"]["plusargs"]:
    print("run", plusargs)
PY
mapfile -t runs < <(sed -n 's/^run //p' "$work/design.txt")
top=$(sed -n 's/^top //p' "$work/design.txt")
period=$(sed -n 's/^period //p' "$work/design.txt")
if [ ${#runs[@]} -eq 0 ]; then
  echo "read_capture: $src/design.json lists no bench run" >&2
  exit 2
fi

# macro and clock gate models first, the monitor last
list=$work/files.f
ls "$src"/sim/*.v > "$list" || exit 2
sed -n 's/^file //p' "$work/design.txt" >> "$list"
echo "$monitor" >> "$list"
while read -r file; do
  [ -f "$file" ] || { echo "read_capture: $file not found" >&2; exit 2; }
done < "$list"

run_one() {
  local index=$1
  # shellcheck disable=SC2086
  timeout "$time_limit" $SIM "$list" "$top" ${runs[$index]} "+period_ns=$period" > "$work/run$index.log" 2>&1
  echo $? > "$work/run$index.code"
}

start=$SECONDS
for index in "${!runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_one "$index" &
done
wait

# every run must pass the bench and report every pipeline and macro
status=0
for index in "${!runs[@]}"; do
  name=$(echo "${runs[$index]}" | sed 's/^+//; s/ +/,/g')
  log=$work/run$index.log
  code=$(cat "$work/run$index.code" 2>/dev/null || echo missing)
  last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
  if [ "$code" = 124 ]; then
    echo "FAIL run $name: no end within $time_limit s"
    status=1
  elif [ "$code" != 0 ]; then
    echo "FAIL run $name: the simulator exited with $code, log in $log"
    status=1
  fi
  if [ "$last" != "BENCH PASS" ] || grep -q "^BENCH FAIL" "$log"; then
    echo "FAIL run $name: $(grep -m 1 "^BENCH FAIL" "$log" || echo "no BENCH PASS")"
    status=1
  fi
  awk -v run="$name" '
    function parent(path) { sub(/\.[^.]*$/, "", path); return path }
    $1 == "READ" && $3 == "pipeline" { pipelines[parent($4)] = 1; seen = 1 }
    $1 == "READ" && $3 == "macro" { macros[parent($4)] = 1 }
    $1 == "READ" && $3 == "RESULT" { read_by[parent($4)] = 1; read_of[parent(parent($4)) "." $5] = 1 }
    END {
      for (pipeline in pipelines) if (!(pipeline in read_by)) { print "FAIL run " run ": no result line of " pipeline; bad = 1 }
      for (macro in macros) if (!(macro in read_of)) { print "FAIL run " run ": no result line of " macro; bad = 1 }
      if (!seen) { print "FAIL run " run ": no pipeline reported"; bad = 1 }
      exit bad
    }' "$log" || status=1
  grep -m 1 "^FAIL read capture" "$log" | sed "s/\$/ ($name)/"
done

# captures and faults by pipeline over all runs
cat "$work"/run*.log | awk -v runs=${#runs[@]} -v source="${src#"$root"/}" '
  function short(path) { sub(/^.*\./, "", path); return path }
  $1 == "READ" && $3 == "RESULT" {
    path = $4
    role = short(path)
    sub(/\.[^.]*$/, "", path)
    pipeline = short(path)
    if (!(pipeline in listed)) { listed[pipeline] = 1; names[++count] = pipeline }
    if (role == "u_read_capture_memory") {
      captures[pipeline] += $7
      unread[pipeline] += $9
    } else {
      pointer[pipeline] += $9
      has_pointer[pipeline] = 1
    }
    unknown[pipeline] += $11
  }
  END {
    printf "read capture on %s, %d runs\n\n", source, runs
    printf "%-16s %9s %13s %21s %13s\n", "Pipeline", "Captures", "Without read", "Without pointer read", "Unknown data"
    for (i = 1; i <= count; i++) {
      pipeline = names[i]
      printf "%-16s %9d %13d %21s %13d\n", pipeline, captures[pipeline], unread[pipeline],
        (pipeline in has_pointer) ? pointer[pipeline] : "-", unknown[pipeline]
      if (unread[pipeline] + pointer[pipeline] + unknown[pipeline] > 0) bad = 1
      if (captures[pipeline] == 0) zero = zero " " pipeline
    }
    print ""
    if (zero != "") { print "FAIL no capture in any run:" zero; bad = 1 }
    if (count == 0) { print "FAIL no result line in any run"; bad = 1 }
    exit bad
  }' || status=1

if [ $status -eq 0 ]; then
  echo "PASS read capture: ${#runs[@]} runs in $((SECONDS - start)) s"
else
  echo "FAIL read capture: logs in $work"
fi
exit $status

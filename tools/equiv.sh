#!/usr/bin/env bash
set -euo pipefail

# the body is a function, so an edit to this file during a run cannot change what runs
main() {
  # eqcheck refuses paths through links and inputs in its own folder
  netlist=$(realpath "$1")
  work=$(realpath -m "$2")
  rm -rf "$work"
  mkdir -p "$work/in"

  # scan_out is tied low in the RTL and driven by the chains in the netlist, so both lose it
  gatesyn ref --top "$EQUIV_TOP" $(printf -- '--lib %s ' $EQUIV_LIBS) --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $EQUIV_SOURCES > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

  python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
body, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\]\s+scan_out\s*;)", r"\1wire\2", body, count=1, flags=re.M)
if count != 1 or "scan_out" in head:
    sys.exit("scan_out not found in the netlist's ports")
open(sys.argv[2], "w").write(head + ";" + body)
PYTHON

  cp -r "$EQUIV_STAGES" "$work/in/stages"
  libs=$(printf "'%s', " $EQUIV_LIBS)
  cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $NUM_CORES
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

  cd "$work"
  status=0
  eqcheck --config job.yaml > run.log 2>&1 || status=$?
  tail -5 run.log
  if [ "$status" -ne 0 ]; then
    echo "equivalence check ended with $status, which is no pass"
    exit 1
  fi
}

main "$@"

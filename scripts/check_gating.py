#!/usr/bin/env python3
"""The own gating check of the macro clock gates on a routed netlist.

The patched testbench (release 1.1's, unchanged) runs the bench workload on the netlist in place of the RTL,
in a zero-delay gate-level simulation from X, with the cells' models made from Liberty and a latch model of
the clock gate. A monitor, a second top beside the bench, watches each macro's clk and ce_in pins through
hierarchical references into the netlist's instances. Once reset has acted (the core reset pin low for
--reset-edges rising core_clk edges, so that the synchronizer has passed it and the registers have taken
it) it judges every rising core_clk edge: the macro's clk must rise exactly once, at the time of that edge,
when ce_in was 1 at the falling core_clk edge before it, and not at all when ce_in was 0. An unknown on
either pin after arming (ce_in at a falling edge or in any move, clk at a falling edge or in any move) is a
fault too, and a cycle whose ce_in was unknown is counted as that, not as a wrong edge. The monitor keeps
judging through any later core reset. It also counts the moves of ce_in while core_clk is low (ce_moves_low,
for information): the gate's latch follows ENA then, so only with none is the falling-edge value the one
that the gate holds at the rising edge.

Output: one GATING line per macro with its counts, a FAIL line for each fault found, and a last line that
is "PASS gating: ..." or "FAIL gating: ...". Exit 0 only on PASS. Any case that can't be judged (a missing
file or macro, a simulator that fails or times out, no monitor report, a macro with no checked cycle, a
bench run that does not end in BENCH PASS) fails.
"""
import argparse
import hashlib
import json
import os
import re
import signal
import subprocess
import sys
import time

sys.dont_write_bytecode = True  # no __pycache__ in scripts/
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan_shift import GATE, GATE_MODEL  # noqa: E402  (the same latch model of the clock gate)

MACROS = ["u_fence0", "u_fence1", "u_filter0", "u_filter1", "u_ikey0", "u_ikey1", "u_ikey2", "u_ikey3",
          "u_iptr0", "u_iptr1", "u_iptr2", "u_iptr3"]
FIELDS = ["cycles", "ce_high", "rises", "missing", "extra", "off_edge", "x_ce", "x_clk", "ce_moves_low",
          "first_wrong_cycle", "first_unknown_cycle"]
REPORT = re.compile(r"^GATING_MONITOR MACRO (\S+)((?: \w+ -?\d+)+)\s*$", re.M)
SUMMARY = re.compile(r"^GATING_MONITOR END armed_at_ns (\S+) armed_cycle (-?\d+) end_ns (\S+) "
                     r"core_cycles (\d+) core_resets_after_arming (\d+)\s*$", re.M)

MONITOR = """`timescale 1ns/1ps
// gating monitor: a top of its own beside the bench, written by scripts/check_gating.py
module gating_monitor;
  localparam int N = {count};
  localparam int RESET_EDGES = {reset_edges};
  localparam int SHOW = {show};

  wire [N-1:0] mclk;
  wire [N-1:0] mce;
{probes}
  string names [N] = '{{{names}}};

  logic   armed = 1'b0;
  logic   sampled = 1'b0;
  int     low_edges = 0;
  int     core_cycle = 0;
  int     armed_cycle = -1;
  realtime armed_at = -1.0;
  realtime core_rise = -1.0;
  int     core_resets = 0;
  logic   last_rst = 1'b0;

  logic        expect_ce [N];
  int unsigned window_rises [N];
  realtime     window_time [N];
  int unsigned cycles [N];
  int unsigned ce_high [N];
  int unsigned rises [N];
  int unsigned missing [N];
  int unsigned extra [N];
  int unsigned off_edge [N];
  int unsigned x_ce [N];
  int unsigned x_clk [N];
  int unsigned ce_moves_low [N];
  int unsigned shown [N];
  int unsigned shown_unknown [N];
  int          first_wrong [N];
  int          first_unknown [N];

  initial
    for (int i = 0; i < N; i++) begin
      expect_ce[i] = 1'b0;
      window_rises[i] = 0;
      window_time[i] = -1.0;
      cycles[i] = 0;
      ce_high[i] = 0;
      rises[i] = 0;
      missing[i] = 0;
      extra[i] = 0;
      off_edge[i] = 0;
      x_ce[i] = 0;
      x_clk[i] = 0;
      ce_moves_low[i] = 0;
      shown[i] = 0;
      shown_unknown[i] = 0;
      first_wrong[i] = -1;
      first_unknown[i] = -1;
    end

  function automatic void wrong(int i, string what);
    if (first_wrong[i] < 0)
      first_wrong[i] = core_cycle;
    if (shown[i] < SHOW)
      $display("GATING_MONITOR FAULT %s cycle %0d at_ns %0.3f %s", names[i], core_cycle, $realtime, what);
    shown[i]++;
  endfunction

  function automatic void unknown(int i, string what);
    if (first_unknown[i] < 0)
      first_unknown[i] = core_cycle;
    if (shown_unknown[i] < SHOW)
      $display("GATING_MONITOR UNKNOWN %s cycle %0d at_ns %0.3f %s", names[i], core_cycle, $realtime, what);
    shown_unknown[i]++;
  endfunction

  // reset has acted once the core reset pin has been low for RESET_EDGES rising edges in a row
  always @(posedge ipe_tb.core_clk) begin
    core_rise = $realtime;
    core_cycle++;
    if (ipe_tb.core_rst_n === 1'b0)
      low_edges++;
    else
      low_edges = 0;
  end

  always @(ipe_tb.core_rst_n) begin
    if (armed && ipe_tb.core_rst_n === 1'b0 && last_rst === 1'b1)
      core_resets++;
    last_rst = ipe_tb.core_rst_n;
  end

  // each falling edge closes the window of the rising edge before it and samples ce_in for the next one;
  // a cycle whose ce_in was unknown counts as an unknown, not as a wrong edge
  always @(negedge ipe_tb.core_clk) begin
    if (sampled)
      for (int i = 0; i < N; i++) begin
        cycles[i]++;
        rises[i] += window_rises[i];
        if (expect_ce[i] === 1'b1)
          ce_high[i]++;
        if (expect_ce[i] === 1'b1 && window_rises[i] == 0) begin
          missing[i]++;
          wrong(i, "ce_in 1 at the falling edge before, clk did not rise");
        end else if (expect_ce[i] === 1'b0 && window_rises[i] != 0) begin
          extra[i]++;
          wrong(i, $sformatf("ce_in 0 at the falling edge before, clk rose %0d times", window_rises[i]));
        end else if (expect_ce[i] === 1'b1 && window_rises[i] > 1) begin
          extra[i]++;
          wrong(i, $sformatf("clk rose %0d times", window_rises[i]));
        end else if (expect_ce[i] === 1'b1 && window_time[i] != core_rise) begin
          off_edge[i]++;
          wrong(i, $sformatf("clk rose at %0.3f ns, core_clk at %0.3f ns", window_time[i], core_rise));
        end
      end
    for (int i = 0; i < N; i++)
      window_rises[i] = 0;
    if (!armed && low_edges >= RESET_EDGES) begin
      armed = 1'b1;
      armed_at = $realtime;
      armed_cycle = core_cycle;
      last_rst = ipe_tb.core_rst_n;
    end
    if (armed) begin
      sampled = 1'b1;
      for (int i = 0; i < N; i++) begin
        expect_ce[i] = mce[i];
        if (mce[i] !== 1'b0 && mce[i] !== 1'b1) begin
          x_ce[i]++;
          unknown(i, $sformatf("ce_in %b at the falling edge", mce[i]));
        end
        if (mclk[i] !== 1'b0 && mclk[i] !== 1'b1) begin
          x_clk[i]++;
          unknown(i, $sformatf("clk %b at the falling edge", mclk[i]));
        end
      end
    end
  end

  // a rise is a move to 1; a move to an unknown is no rise but an unknown
  for (genvar g = 0; g < N; g++) begin : probe
    logic last = 1'bx;
    always @(mclk[g]) begin
      if (armed && mclk[g] === 1'b1 && last !== 1'b1) begin
        window_rises[g]++;
        window_time[g] = $realtime;
      end
      if (armed && mclk[g] !== 1'b0 && mclk[g] !== 1'b1) begin
        x_clk[g]++;
        unknown(g, $sformatf("clk moved to %b", mclk[g]));
      end
      last = mclk[g];
    end
    // the gate's latch follows ENA while the clock is low: a move of ce_in then makes the falling-edge value
    // differ from the one that the gate takes
    always @(mce[g]) begin
      if (armed && ipe_tb.core_clk === 1'b0)
        ce_moves_low[g]++;
      if (armed && mce[g] !== 1'b0 && mce[g] !== 1'b1) begin
        x_ce[g]++;
        unknown(g, $sformatf("ce_in moved to %b", mce[g]));
      end
    end
  end

  final begin
    for (int i = 0; i < N; i++)
      $display("GATING_MONITOR MACRO %s cycles %0d ce_high %0d rises %0d missing %0d extra %0d off_edge %0d x_ce %0d x_clk %0d ce_moves_low %0d first_wrong_cycle %0d first_unknown_cycle %0d",
               names[i], cycles[i], ce_high[i], rises[i], missing[i], extra[i], off_edge[i], x_ce[i], x_clk[i],
               ce_moves_low[i], first_wrong[i], first_unknown[i]);
    $display("GATING_MONITOR END armed_at_ns %0.3f armed_cycle %0d end_ns %0.3f core_cycles %0d core_resets_after_arming %0d",
             armed_at, armed_cycle, $realtime, core_cycle, core_resets);
  end
endmodule
"""


def fail_early(message):
    print(f"FAIL gating: {message}")
    return 1


def cell_models(libs, netlist_text, work):
    models = os.path.join(work, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in libs) + f"write_verilog -noattr {models}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"cell models from Liberty failed: {result.stderr[-2000:]}")
    gates = os.path.join(work, "clock_gates.v")
    names = sorted(set(GATE.findall(netlist_text)))
    with open(gates, "w") as handle:
        for name in names:
            handle.write(GATE_MODEL.format(name=name))
    return [models, gates], names


def macro_pins(netlist_text, macro):
    """the macro instance's cell, if it exists once with both pins"""
    found = re.findall(r"^[ \t]*(\w+)[ \t]+" + re.escape("\\" + macro + ".macro") + r"\s+\(([^;]*?)\);",
                       netlist_text, re.M)
    if len(found) != 1:
        return None, f"{len(found)} instances {macro}.macro in the netlist"
    for pin in ("clk", "ce_in"):
        if not re.search(r"\." + pin + r"\s*\(", found[0][1]):
            return None, f"{macro}.macro has no {pin} connection"
    return found[0][0], None


def write_monitor(path, macros, reset_edges, show):
    probes = []
    for i, macro in enumerate(macros):
        probes.append(f"  assign mclk[{i}] = ipe_tb.dut.\\{macro}.macro .clk;")
        probes.append(f"  assign mce[{i}] = ipe_tb.dut.\\{macro}.macro .ce_in;")
    names = ", ".join(f'"{macro}"' for macro in macros)
    with open(path, "w") as handle:
        handle.write(MONITOR.format(count=len(macros), reset_edges=reset_edges, show=show,
                                    probes="\n".join(probes), names=names))


def main():
    parser = argparse.ArgumentParser(description="Macro clock gating check of a netlist on the bench workload.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--source", required=True, help="the patched sources (make eco-src), with design.json")
    parser.add_argument("--root", default=".", help="the folder design.json's paths count from")
    parser.add_argument("--work", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files the cell models are made from")
    parser.add_argument("--plusargs", nargs="*", default=["+test=workload"],
                        help="the bench run; +period_ns from design.json's first clock is added last, as sign-off does")
    parser.add_argument("--macros", nargs="+", default=MACROS)
    parser.add_argument("--reset-edges", type=int, default=3,
                        help="rising core_clk edges with the reset pin low after which reset has acted")
    parser.add_argument("--show", type=int, default=3, help="faults printed in full per macro")
    parser.add_argument("--time-limit", type=int, default=int(os.environ.get("GATING_TIME_LIMIT", 900)),
                        help="seconds the simulation may take")
    parser.add_argument("--simulator", default=os.environ.get("GATING_SIM", "tools/netlist_sim.sh"),
                        help="run as: SIMULATOR WORK_DIR TOPS FILE_LIST PLUSARGS...; TOPS is comma-separated; "
                             "it must print the simulation's output")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    root = os.path.abspath(args.root)
    print(f"check_gating: netlist {args.netlist}")
    try:
        with open(args.netlist) as handle:
            netlist_text = handle.read()
        with open(os.path.join(args.source, "design.json")) as handle:
            design = json.load(handle)
        bench = design["bench"]
        period = design["clocks"][0]["period_ns"]
        bench_files = [os.path.join(root, name) for name in bench["files"]]
        macro_models = [os.path.join(os.path.abspath(args.source), "sim", f"{name}.v") for name in design["macros"]]
        for path in bench_files + macro_models:
            if not os.path.isfile(path):
                return fail_early(f"missing file {path}")
    except (OSError, KeyError, IndexError, ValueError) as error:
        return fail_early(f"cannot read the inputs: {error}")

    digest = hashlib.sha256(netlist_text.encode()).hexdigest()
    print(f"check_gating: netlist sha256 {digest}, {len(netlist_text)} characters")
    for macro in args.macros:
        cell, problem = macro_pins(netlist_text, macro)
        if problem:
            return fail_early(problem)

    try:
        files, gates = cell_models(args.libs, netlist_text, work)
    except (OSError, RuntimeError) as error:
        return fail_early(str(error))
    monitor = os.path.join(work, "gating_monitor.sv")
    write_monitor(monitor, args.macros, args.reset_edges, args.show)
    # the simulation reads a copy, so that a netlist rewritten meanwhile can't mix into the run
    snapshot = os.path.join(work, "netlist.v")
    with open(snapshot, "w") as handle:
        handle.write(netlist_text)
    files += macro_models + [snapshot] + bench_files + [monitor]
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("".join(f"{path}\n" for path in files))
    plusargs = list(args.plusargs) + [f"+period_ns={period}"]
    tops = f"{bench['top']},gating_monitor"
    print(f"check_gating: bench {bench['top']} {' '.join(plusargs)}, clock gate models {' '.join(gates) or 'none'}, "
          f"reset acted after {args.reset_edges} rising core_clk edges with core_rst_n low")

    log = os.path.join(work, "simulation.log")
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            process = subprocess.Popen([args.simulator, work, tops, file_list] + plusargs, stdout=handle,
                                       stderr=subprocess.STDOUT, start_new_session=True)
            try:
                code = process.wait(timeout=args.time_limit)
            except subprocess.TimeoutExpired:
                # the simulator and whatever it started form a session of their own: end all of it
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                code = None
    except OSError as error:
        return fail_early(f"the simulator did not start: {error}")
    seconds = time.monotonic() - start
    with open(log, errors="replace") as handle:
        output = handle.read()
    print(f"check_gating: simulation {seconds:.0f} s, exit {code if code is not None else 'none (time-out)'}, log {log}")

    failures = []
    if code is None:
        failures.append(f"time-out: the simulation ran past {args.time_limit} s")
    elif code != 0:
        failures.append(f"the simulation ended with exit {code}")
    bench_lines = re.findall(r"^BENCH (PASS|FAIL.*)$", output, re.M)
    if not bench_lines or bench_lines[-1] != "PASS" or any(line != "PASS" for line in bench_lines):
        failures.append(f"bench: the run did not end in BENCH PASS ({bench_lines[-1] if bench_lines else 'no BENCH line'})")
    for line in re.findall(r"^GATING_MONITOR (?:FAULT|UNKNOWN) .*$", output, re.M):
        print(line)
    summary = SUMMARY.search(output)
    reports = {}
    for name, fields in REPORT.findall(output):
        words = fields.split()
        reports[name] = {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
    if summary is None:
        failures.append("no report from the monitor (did the simulation run to its end?)")
    else:
        print(f"GATING armed_at_ns {summary.group(1)} armed_cycle {summary.group(2)} end_ns {summary.group(3)} "
              f"core_cycles {summary.group(4)} core_resets_after_arming {summary.group(5)}")

    for macro in args.macros:
        report = reports.get(macro)
        if report is None or any(field not in report for field in FIELDS):
            failures.append(f"{macro}: no report")
            continue
        cycles = report["cycles"]
        share = 100.0 * report["ce_high"] / cycles if cycles else 0.0
        print(f"GATING {macro} cycles {cycles} ce_high {report['ce_high']} share_pct {share:.2f} "
              f"clk_rises {report['rises']} missing {report['missing']} extra {report['extra']} "
              f"off_edge {report['off_edge']} x_ce {report['x_ce']} x_clk {report['x_clk']} "
              f"ce_moves_low {report['ce_moves_low']} first_wrong_cycle {report['first_wrong_cycle']} "
              f"first_unknown_cycle {report['first_unknown_cycle']}")
        wrong = report["missing"] + report["extra"] + report["off_edge"]
        if cycles == 0:
            failures.append(f"{macro}: no cycle checked")
        if wrong:
            failures.append(f"{macro}: {wrong} of {cycles} checked edges wrong, {report['missing']} missing, "
                            f"{report['extra']} extra, {report['off_edge']} off the core_clk edge, the first in "
                            f"core_clk cycle {report['first_wrong_cycle']}")
        if report["x_ce"] or report["x_clk"]:
            failures.append(f"{macro}: unknown after reset had acted, ce_in at {report['x_ce']} falling edges, "
                            f"clk {report['x_clk']} times, the first in core_clk cycle {report['first_unknown_cycle']}")
    for failure in failures:
        print(f"FAIL gating {failure}")
    if failures:
        print(f"FAIL gating: {len(failures)} faults on {len(args.macros)} macros")
        return 1
    cycles = min(reports[macro]["cycles"] for macro in args.macros)
    print(f"PASS gating: {len(args.macros)} macros, every clk rise matches ce_in at the falling edge before, "
          f"{cycles} core_clk edges each")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # anything unforeseen can't be judged, so it fails
        print(f"FAIL gating: the check itself failed: {type(error).__name__}: {error}")
        sys.exit(1)

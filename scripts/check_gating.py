#!/usr/bin/env python3
"""Gating check of the macro clock gates on a routed netlist, in zero-delay runs of the bench workload: each
macro clock follows its ce_in once reset has acted, and follows scan_en in a shift stretch of the first reset."""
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


STRETCH_FIELDS = ["edges", "rises", "missing", "extra", "off_edge", "ce_not_low", "x_clk", "first_wrong_edge"]
STRETCH_REPORT = re.compile(r"^GATING_STRETCH MACRO (\S+)((?: \w+ -?\d+)+)\s*$", re.M)
STRETCH_SUMMARY = re.compile(r"^GATING_STRETCH END((?: \w+ -?[\d.]+)+)\s*$", re.M)
STRETCH_START = 2

STRETCH = """`timescale 1ns/1ps
// shift stretch: a top of its own beside the bench, written by scripts/check_gating.py
module gating_stretch;
  localparam int N = {count};
  localparam int START = {start};
  localparam int EDGES = {edges};
  localparam int RESET_EDGES = {reset_edges};
  localparam int SHOW = {show};

  wire [N-1:0] mclk;
  wire [N-1:0] mce;
{probes}
  string names [N] = '{{{names}}};

  logic    active = 1'b0;
  int      edges = 0;
  int      judged = 0;
  realtime core_rise = -1.0;
  realtime forced_at = -1.0;
  realtime released_at = -1.0;
  int      reset_high = 0;
  logic    core_counting = 1'b0;
  logic    ring_counting = 1'b0;
  int      core_reset_edges = 0;
  int      ring_reset_edges = 0;
  realtime core_acted_at = -1.0;
  realtime ring_acted_at = -1.0;
  realtime checks_at = -1.0;

  int unsigned window_rises [N];
  realtime     window_time [N];
  int unsigned rises [N];
  int unsigned missing [N];
  int unsigned extra [N];
  int unsigned off_edge [N];
  int unsigned ce_not_low [N];
  int unsigned x_clk [N];
  int unsigned shown [N];
  int          first_wrong [N];

  initial
    for (int i = 0; i < N; i++) begin
      window_rises[i] = 0;
      window_time[i] = -1.0;
      rises[i] = 0;
      missing[i] = 0;
      extra[i] = 0;
      off_edge[i] = 0;
      ce_not_low[i] = 0;
      x_clk[i] = 0;
      shown[i] = 0;
      first_wrong[i] = -1;
    end

  function automatic void fault(int i, string what);
    if (shown[i] < SHOW)
      $display("GATING_STRETCH FAULT %s edge %0d at_ns %0.3f %s", names[i], edges, $realtime, what);
    shown[i]++;
  endfunction

  function automatic void wrong(int i, string what);
    if (first_wrong[i] < 0)
      first_wrong[i] = edges;
    fault(i, what);
  endfunction

  // scan_en moves a quarter period after a falling edge, away from both clock edges
  initial begin
    repeat (START) @(posedge ipe_tb.core_clk);
    @(negedge ipe_tb.core_clk);
    #(ipe_tb.core_period / 4.0);
    if (EDGES > 0) begin
      force ipe_tb.dut.scan_en = 1'b1;
      forced_at = $realtime;
      active = 1'b1;
      repeat (EDGES) @(posedge ipe_tb.core_clk);
      @(negedge ipe_tb.core_clk);
      #(ipe_tb.core_period / 4.0);
      for (int i = 0; i < N; i++)
        if (window_rises[i] != 0) begin
          extra[i]++;
          wrong(i, $sformatf("clk rose %0d times after the last shift edge", window_rises[i]));
        end
      release ipe_tb.dut.scan_en;
      active = 1'b0;
      released_at = $realtime;
      core_counting = 1'b1;
      ring_counting = 1'b1;
    end
  end

  always @(posedge ipe_tb.core_clk) begin
    if (active) begin
      edges++;
      core_rise = $realtime;
      if (ipe_tb.core_rst_n !== 1'b0)
        reset_high++;
      for (int i = 0; i < N; i++)
        if (mce[i] !== 1'b0) begin
          ce_not_low[i]++;
          fault(i, $sformatf("ce_in %b at the rising edge", mce[i]));
        end
    end
    if (core_counting && ipe_tb.core_rst_n === 1'b0) begin
      core_reset_edges++;
      if (core_reset_edges == RESET_EDGES)
        core_acted_at = $realtime;
    end else
      core_counting = 1'b0;
  end

  always @(posedge ipe_tb.ring_clk)
    if (ring_counting && ipe_tb.ring_rst_n === 1'b0) begin
      ring_reset_edges++;
      if (ring_reset_edges == RESET_EDGES)
        ring_acted_at = $realtime;
    end else
      ring_counting = 1'b0;

  always @(posedge ipe_tb.checks_on)
    if (checks_at < 0.0)
      checks_at = $realtime;

  // each falling edge closes the window of the shift edge before it: one rise, at the time of that edge
  always @(negedge ipe_tb.core_clk)
    if (active && edges > judged) begin
      judged++;
      for (int i = 0; i < N; i++) begin
        rises[i] += window_rises[i];
        if (window_rises[i] == 0) begin
          missing[i]++;
          wrong(i, "scan_en 1, clk did not rise");
        end else if (window_rises[i] > 1) begin
          extra[i]++;
          wrong(i, $sformatf("clk rose %0d times", window_rises[i]));
        end else if (window_time[i] != core_rise) begin
          off_edge[i]++;
          wrong(i, $sformatf("clk rose at %0.3f ns, core_clk at %0.3f ns", window_time[i], core_rise));
        end
        window_rises[i] = 0;
        if (mclk[i] !== 1'b0 && mclk[i] !== 1'b1) begin
          x_clk[i]++;
          fault(i, $sformatf("clk %b at the falling edge", mclk[i]));
        end
        if (mce[i] !== 1'b0) begin
          ce_not_low[i]++;
          fault(i, $sformatf("ce_in %b at the falling edge", mce[i]));
        end
      end
    end

  for (genvar g = 0; g < N; g++) begin : probe
    logic last = 1'bx;
    always @(mclk[g]) begin
      if (active && mclk[g] === 1'b1 && last !== 1'b1) begin
        window_rises[g]++;
        window_time[g] = $realtime;
      end
      if (active && mclk[g] !== 1'b0 && mclk[g] !== 1'b1) begin
        x_clk[g]++;
        fault(g, $sformatf("clk moved to %b", mclk[g]));
      end
      last = mclk[g];
    end
    always @(mce[g])
      if (active && mce[g] !== 1'b0) begin
        ce_not_low[g]++;
        fault(g, $sformatf("ce_in moved to %b", mce[g]));
      end
  end

  final begin
    for (int i = 0; i < N; i++)
      $display("GATING_STRETCH MACRO %s edges %0d rises %0d missing %0d extra %0d off_edge %0d ce_not_low %0d x_clk %0d first_wrong_edge %0d",
               names[i], judged, rises[i], missing[i], extra[i], off_edge[i], ce_not_low[i], x_clk[i], first_wrong[i]);
    $display("GATING_STRETCH END forced_at_ns %0.3f released_at_ns %0.3f edges %0d reset_high %0d core_reset_edges %0d ring_reset_edges %0d core_acted_at_ns %0.3f ring_acted_at_ns %0.3f checks_at_ns %0.3f",
             forced_at, released_at, edges, reset_high, core_reset_edges, ring_reset_edges, core_acted_at,
             ring_acted_at, checks_at);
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


def write_monitor(path, template, macros, **values):
    probes = []
    for i, macro in enumerate(macros):
        probes.append(f"  assign mclk[{i}] = ipe_tb.dut.\\{macro}.macro .clk;")
        probes.append(f"  assign mce[{i}] = ipe_tb.dut.\\{macro}.macro .ce_in;")
    names = ", ".join(f'"{macro}"' for macro in macros)
    with open(path, "w") as handle:
        handle.write(template.format(count=len(macros), probes="\n".join(probes), names=names, **values))


def simulate(args, work, tops, files, plusargs):
    """the run's output and its faults: a time-out, a crash or a bench run that does not pass"""
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("".join(f"{path}\n" for path in files))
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
        return "", [f"the simulator did not start: {error}"]
    seconds = time.monotonic() - start
    with open(log, errors="replace") as handle:
        output = handle.read()
    print(f"check_gating: {os.path.basename(work)} run {seconds:.0f} s, "
          f"exit {code if code is not None else 'none (time-out)'}, log {log}")

    faults = []
    if code is None:
        faults.append(f"time-out: the simulation ran past {args.time_limit} s")
    elif code != 0:
        faults.append(f"the simulation ended with exit {code}")
    bench_lines = re.findall(r"^BENCH (PASS|FAIL.*)$", output, re.M)
    if not bench_lines or any(line != "PASS" for line in bench_lines):
        faults.append(f"bench: the run did not end in BENCH PASS ({bench_lines[-1] if bench_lines else 'no BENCH line'})")
    return output, faults


def judge_workload(args, output):
    failures = []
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
    cycles = min((report.get("cycles", 0) for report in reports.values()), default=0)
    return failures, cycles


def judge_stretch(args, output):
    failures = []
    for line in re.findall(r"^GATING_STRETCH FAULT .*$", output, re.M):
        print(line)
    found = STRETCH_SUMMARY.search(output)
    reports = {}
    for name, fields in STRETCH_REPORT.findall(output):
        words = fields.split()
        reports[name] = {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
    if found is None:
        failures.append("no report from the monitor (did the simulation run to its end?)")
    else:
        words = found.group(1).split()
        summary = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
        print("STRETCH " + found.group(1).strip())
        edges = int(summary["edges"])
        if edges != args.stretch_edges:
            failures.append(f"{edges} rising core_clk edges with scan_en forced high, {args.stretch_edges} asked for")
        if summary["reset_high"]:
            failures.append(f"core_rst_n not low at {summary['reset_high']:.0f} of the shift edges")
        for domain, clock in (("core", "core_clk"), ("ring", "ring_clk")):
            held = int(summary[f"{domain}_reset_edges"])
            acted = summary[f"{domain}_acted_at_ns"]
            if held < args.reset_edges:
                failures.append(f"the {domain} reset was held for {held} rising {clock} edges after the stretch, "
                                f"{args.reset_edges} are needed for it to act again")
            elif 0 <= summary["checks_at_ns"] <= acted:
                failures.append(f"the bench's checks began at {summary['checks_at_ns']:.3f} ns, before the {domain} "
                                f"reset had acted again at {acted:.3f} ns")

    for macro in args.macros:
        report = reports.get(macro)
        if report is None or any(field not in report for field in STRETCH_FIELDS):
            failures.append(f"{macro}: no report")
            continue
        edges = report["edges"]
        print(f"STRETCH {macro} edges {edges} clk_rises {report['rises']} missing {report['missing']} "
              f"extra {report['extra']} off_edge {report['off_edge']} ce_not_low {report['ce_not_low']} "
              f"x_clk {report['x_clk']} first_wrong_edge {report['first_wrong_edge']}")
        wrong = report["missing"] + report["extra"] + report["off_edge"]
        if edges == 0:
            failures.append(f"{macro}: no shift edge seen")
        if wrong:
            failures.append(f"{macro}: {wrong} of {edges} shift edges wrong, {report['missing']} missing, "
                            f"{report['extra']} extra, {report['off_edge']} off the core_clk edge, the first at "
                            f"shift edge {report['first_wrong_edge']}")
        if report["ce_not_low"] or report["x_clk"]:
            failures.append(f"{macro}: ce_in not low {report['ce_not_low']} times and clk unknown "
                            f"{report['x_clk']} times with scan_en high")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Macro clock gating check of a netlist on the bench workload.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--source", required=True, help="the patched sources, with design.json")
    parser.add_argument("--root", default=".", help="the folder design.json's paths count from")
    parser.add_argument("--work", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files the cell models are made from")
    parser.add_argument("--plusargs", nargs="*", default=["+test=workload"],
                        help="the bench run; +period_ns from design.json's first clock is added last, as sign-off does")
    parser.add_argument("--macros", nargs="+", default=MACROS)
    parser.add_argument("--reset-edges", type=int, default=3,
                        help="rising edges with the reset pin low after which reset has acted")
    parser.add_argument("--stretch-edges", type=int, default=10,
                        help="rising core_clk edges with scan_en forced high, early in the bench's first reset")
    parser.add_argument("--show", type=int, default=3, help="faults printed in full per macro")
    parser.add_argument("--time-limit", type=int, default=int(os.environ.get("GATING_TIME_LIMIT", 900)),
                        help="seconds each simulation may take")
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
        models, gates = cell_models(args.libs, netlist_text, work)
    except (OSError, RuntimeError) as error:
        return fail_early(str(error))
    # the simulations read a copy, so that a netlist rewritten meanwhile can't mix into the runs
    snapshot = os.path.join(work, "netlist.v")
    with open(snapshot, "w") as handle:
        handle.write(netlist_text)
    files = models + macro_models + [snapshot] + bench_files
    plusargs = list(args.plusargs) + [f"+period_ns={period}"]
    print(f"check_gating: bench {bench['top']} {' '.join(plusargs)}, clock gate models {' '.join(gates) or 'none'}, "
          f"reset acted after {args.reset_edges} rising edges with the reset pin low, scan_en forced high for "
          f"{args.stretch_edges} rising core_clk edges after the first {STRETCH_START}")

    failures = []
    workload = os.path.join(work, "workload")
    os.makedirs(workload, exist_ok=True)
    monitor = os.path.join(workload, "gating_monitor.sv")
    write_monitor(monitor, MONITOR, args.macros, reset_edges=args.reset_edges, show=args.show)
    output, faults = simulate(args, workload, f"{bench['top']},gating_monitor", files + [monitor], plusargs)
    judged, cycles = judge_workload(args, output)
    failures += [("gating", fault) for fault in faults + judged]

    stretch = os.path.join(work, "stretch")
    os.makedirs(stretch, exist_ok=True)
    monitor = os.path.join(stretch, "gating_stretch.sv")
    write_monitor(monitor, STRETCH, args.macros, start=STRETCH_START, edges=args.stretch_edges,
                  reset_edges=args.reset_edges, show=args.show)
    output, faults = simulate(args, stretch, f"{bench['top']},gating_stretch", files + [monitor], plusargs)
    failures += [("stretch", fault) for fault in faults + judge_stretch(args, output)]

    for part, failure in failures:
        print(f"FAIL {part} {failure}")
    if failures:
        print(f"FAIL gating: {len(failures)} faults on {len(args.macros)} macros")
        return 1
    print(f"PASS gating: {len(args.macros)} macros, every clk rise matches ce_in at the falling edge before, "
          f"{cycles} core_clk edges each, and every clk rises at each of {args.stretch_edges} edges with scan_en high")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # anything unforeseen can't be judged, so it fails
        print(f"FAIL gating: the check itself failed: {type(error).__name__}: {error}")
        sys.exit(1)

#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)
GATE = re.compile(r"^\s*(ICGx\w+_ASAP7_75t_\w+)\s+\S+\s*\(", re.M)
SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s+\S+\s*\(", re.M)
RESULT = re.compile(r"^CHAIN (\d+) LENGTH (-?\d+) STEADY (\S+) ERRORS (\d+)", re.M)

# clock gate behaviour, which a model made from Liberty leaves out
GATE_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""

BENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int LIMIT = {limit};
  localparam int PATTERN = 256;

  logic clock = 1'b0;
{declarations}
  always #5 clock = ~clock;

  {top} dut (
{connections}
  );

  int length [CHAINS];
  logic steady [CHAINS];
  int errors [CHAINS];
  logic history [CHAINS][LIMIT + PATTERN];

  initial begin
    scan_en = 1'b1;
    scan_in = '0;
    repeat (LIMIT) @(negedge clock);
    for (int i = 0; i < CHAINS; i++) begin
      steady[i] = scan_out[i];
      length[i] = -1;
      errors[i] = 0;
    end

    // a step from 0 to 1 shows each chain's length
    scan_in = '1;
    for (int cycle = 1; cycle <= LIMIT; cycle++) begin
      @(negedge clock);
      for (int i = 0; i < CHAINS; i++)
        if (length[i] < 0 && scan_out[i] !== steady[i])
          length[i] = cycle;
    end

    // a random pattern must come out unchanged, delayed by the length
    for (int cycle = 0; cycle < LIMIT + PATTERN; cycle++) begin
      for (int i = 0; i < CHAINS; i++)
        history[i][cycle] = $urandom_range(1);
      for (int i = 0; i < CHAINS; i++)
        scan_in[i] = history[i][cycle];
      @(negedge clock);
      for (int i = 0; i < CHAINS; i++)
        if (length[i] > 0 && cycle >= length[i] - 1 && scan_out[i] !== (history[i][cycle - length[i] + 1] ^ steady[i]))
          errors[i]++;
    end

    for (int i = 0; i < CHAINS; i++)
      $display("CHAIN %0d LENGTH %0d STEADY %b ERRORS %0d", i, length[i], steady[i], errors[i]);
    $finish;
  end
endmodule
"""


def parse_ports(netlist_text, top):
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", netlist_text, re.S)
    if not module:
        sys.exit(f"check_scan_shift: module {top} not found in the netlist")
    ports = []
    for match in PORT.finditer(module.group(1)):
        width = int(match.group(3)) - int(match.group(4)) + 1 if match.group(2) else 1
        for name in match.group(5).split(","):
            ports.append((match.group(1), name.strip(), width))
    return ports


def expected_lengths(report):
    lengths = {}
    with open(report) as handle:
        for line in handle:
            match = re.match(r"^\s*(\d+)\s+\S+\s+(\d+)\s", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def write_bench(ports, top, chains, limit, path):
    declarations = []
    connections = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if name in ("core_clk", "ring_clk"):
            connections.append(f"    .{name}(clock)")
            continue
        if direction == "input":
            value = "'1" if name.endswith("rst_n") else "'0"
            if name in ("scan_en", "scan_in"):
                declarations.append(f"  logic {vector}{name};")
            else:
                declarations.append(f"  logic {vector}{name} = {value};")
        else:
            declarations.append(f"  wire {vector}{name};")
        connections.append(f"    .{name}({name})")
    with open(path, "w") as handle:
        handle.write(BENCH.format(chains=chains, limit=limit, top=top, declarations="\n".join(declarations),
                                  connections=",\n".join(connections)))


def write_cell_models(libs, netlist_text, work):
    models = os.path.join(work, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in libs) + f"write_verilog -noattr {models}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check_scan_shift: cell models from Liberty failed\n{result.stderr[-2000:]}")
    gates = os.path.join(work, "clock_gates.v")
    with open(gates, "w") as handle:
        for name in sorted(set(GATE.findall(netlist_text))):
            handle.write(GATE_MODEL.format(name=name))
    return [models, gates]


def main():
    parser = argparse.ArgumentParser(description="Scan-shift simulation of a netlist through every chain.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the stitch report, with each chain's length")
    parser.add_argument("--work", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files the cell models are made from")
    parser.add_argument("--macro-models", nargs="*", default=["sim/fakeram_256x128.v", "sim/fakeram7_256x32.v"])
    parser.add_argument("--top", default="ipe")
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIM", "tools/scan_sim.sh"),
                        help="command run as: SIMULATOR WORK_DIR TOP FILES...; it must print the bench's output")
    args = parser.parse_args()

    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    with open(args.netlist) as handle:
        netlist_text = handle.read()
    expected = expected_lengths(args.chains)
    ports = parse_ports(netlist_text, args.top)
    chains = next((width for direction, name, width in ports if name == "scan_in"), 0)
    if chains == 0 or not expected:
        print(f"check_scan_shift: no scan_in port in the netlist or no chains in {args.chains}")
        return 1
    limit = max(expected.values()) + 64

    bench = os.path.join(args.work, "scan_shift_tb.sv")
    write_bench(ports, args.top, chains, limit, bench)
    files = write_cell_models(args.libs, netlist_text, args.work)
    files += [os.path.abspath(model) for model in args.macro_models] + [os.path.abspath(args.netlist), bench]
    run = subprocess.run([args.simulator, args.work, "scan_shift_tb"] + files, capture_output=True, text=True)
    with open(os.path.join(args.work, "simulation.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    results = {int(chain): (int(length), steady, int(errors))
               for chain, length, steady, errors in RESULT.findall(run.stdout)}
    if run.returncode != 0 or len(results) != chains:
        print(f"check_scan_shift: the simulation ended with {run.returncode} and reported {len(results)} chains")
        print((run.stdout + run.stderr)[-3000:])
        return 1

    failures = []
    print(f"{'chain':>5} {'length':>7} {'expected':>9} {'errors':>7}")
    for chain in range(chains):
        length, steady, errors = results[chain]
        want = expected.get(chain)
        print(f"{chain:>5} {length:>7} {want if want is not None else '-':>9} {errors:>7}")
        if length <= 0:
            failures.append(f"chain {chain} passes no value (scan_out stays {steady})")
        elif length != want:
            failures.append(f"chain {chain} is {length} flip-flops long, the stitch gave {want}")
        if errors:
            failures.append(f"chain {chain} changed {errors} bits of the pattern")
    flops = len(SCAN_FLOP.findall(netlist_text))
    total = sum(results[chain][0] for chain in range(chains) if results[chain][0] > 0)
    print(f"scan flip-flops in the netlist {flops}, in the chains {total}")
    if total != flops:
        failures.append(f"the chains hold {total} of {flops} scan flip-flops")
    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print("PASS scan shift")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError) as error:
        print(f"check_scan_shift: cannot read the input: {error}")
        sys.exit(1)

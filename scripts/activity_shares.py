#!/usr/bin/env python3
"""Each macro's access share in the activity that sign-off's power took: the duty of the macro's ce_in pin and
the toggle rate of its clock pin against core_clk, from activity/activity.tcl and activity/run.log of a sign-off
output folder. With --gating, the gating check's counts stand beside them."""
import argparse
import os
import re
import sys

MACROS = ["u_fence0", "u_fence1", "u_filter0", "u_filter1", "u_ikey0", "u_ikey1", "u_ikey2", "u_ikey3",
          "u_iptr0", "u_iptr1", "u_iptr2", "u_iptr3"]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*$')
CLOCK = re.compile(r"^SIGNOFF clock core_clk (\S+) (\d+)\s*$", re.M)
RESET = re.compile(r"^SIGNOFF reset (\S+) (\S+)\s*$", re.M)
WORKLOAD = re.compile(r"^(\w+): (\d+) lookups, .*?(\d+) ARs, (\d+) beats, (\d+) cycles\s*$", re.M)
GATING = re.compile(r"^GATING (u_\w+) cycles (\d+) ce_high (\d+) share_pct \S+ clk_rises (\d+)\b")


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_activity(path):
    if not os.path.exists(path):
        fail(f"{path}: no such file")
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith("set "):
                continue
            match = ACTIVITY.match(line)
            try:
                density, duty = float(match.group(2)), float(match.group(3))
            except (AttributeError, ValueError):
                fail(f"{path}:{number}: cannot read")
            if density < 0 or not 0 <= duty <= 1:
                fail(f"{path}:{number}: cannot read")
            pins[match.group(1).replace("\\", "")] = (density, duty)
    if not pins:
        fail(f"{path}: no activity")
    return pins


def read_run(path):
    if not os.path.exists(path):
        fail(f"{path}: no such file")
    text = open(path).read()
    clock, reset, workload = CLOCK.search(text), RESET.search(text), WORKLOAD.search(text)
    if not re.search(r"^BENCH PASS\s*$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        fail(f"{path}: the run did not end in BENCH PASS")
    if not clock or not reset or not workload:
        fail(f"{path}: no core_clk, reset or workload line")
    period, end_ns = float(clock.group(1)), float(reset.group(2))
    if period <= 0 or end_ns <= 0:
        fail(f"{path}: cannot read the core_clk period or the run's end")
    return {"period": period, "end_ns": end_ns, "reset_ns": end_ns - float(reset.group(1)),
            "test": workload.group(1), "lookups": int(workload.group(2)), "ars": int(workload.group(3)),
            "beats": int(workload.group(4)), "bench_cycles": int(workload.group(5))}


def read_gating(path):
    if not os.path.exists(path):
        fail(f"{path}: no such file")
    counts = {}
    for number, line in enumerate(open(path), start=1):
        if not line.startswith("GATING u_"):
            continue
        match = GATING.match(line)
        if not match:
            fail(f"{path}:{number}: cannot read")
        cycles, ce_high, rises = (int(match.group(index)) for index in (2, 3, 4))
        if cycles == 0:
            fail(f"{path}:{number}: no cycle counted")
        counts[match.group(1)] = (cycles, ce_high, rises)
    for macro in MACROS:
        if macro not in counts:
            fail(f"{path}: no GATING line of {macro}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="sign-off output folder, such as build/signoff/ipe_power")
    parser.add_argument("--gating", help="the gating check's log, to compare with")
    args = parser.parse_args()

    activity_dir = os.path.join(args.folder, "activity")
    pins = read_activity(os.path.join(activity_dir, "activity.tcl"))
    run = read_run(os.path.join(activity_dir, "run.log"))
    gating = read_gating(args.gating) if args.gating else None
    if "core_clk" not in pins or pins["core_clk"][0] <= 0:
        fail(f"{activity_dir}/activity.tcl: no toggling core_clk")
    core_density = pins["core_clk"][0]
    cycles = run["end_ns"] / run["period"]

    rows = []
    for macro in MACROS:
        for pin in ("ce_in", "clk"):
            if f"{macro}.macro.{pin}" not in pins:
                fail(f"{activity_dir}/activity.tcl: {macro}: no {pin}")
        ce_duty = pins[f"{macro}.macro.ce_in"][1]
        clock_share = pins[f"{macro}.macro.clk"][0] / core_density
        rows.append((macro, 100 * ce_duty, ce_duty * cycles, 100 * clock_share))

    print(f"activity {activity_dir}: {run['test']}, {run['lookups']} lookups, {run['ars']} ARs, "
          f"{run['beats']} beats, {run['bench_cycles']} bench cycles")
    print(f"run 0 to {run['end_ns']:.3f} ns at {run['period']:.3f} ns ({cycles:.0f} core_clk cycles), "
          f"core reset asserted for {run['reset_ns']:.3f} ns")
    if gating:
        print(f"gating check {args.gating}: {gating[MACROS[0]][0]} cycles after reset")
    print()
    header = f"{'macro':10} {'ce_in_pct':>10} {'ce_cycles':>10} {'clock_pin_pct':>14}"
    if gating:
        header += f" {'gating_pct':>11} {'gating_ce':>10} {'difference_pts':>15}"
    print(header)
    for macro, ce_pct, ce_cycles, clock_pct in rows:
        line = f"{macro:10} {ce_pct:10.2f} {ce_cycles:10.0f} {clock_pct:14.2f}"
        if gating:
            gating_cycles, gating_ce, _ = gating[macro]
            gating_pct = 100 * gating_ce / gating_cycles
            line += f" {gating_pct:11.2f} {gating_ce:10d} {ce_pct - gating_pct:15.2f}"
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())

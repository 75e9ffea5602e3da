#!/usr/bin/env python3
"""Setup and hold margin that each stage needs, from a flow without hold repair before routing and without
post-route repair: the largest stage slack of an endpoint that fails after extraction, plus an allowance.
Fails where the needed margin exceeds the one in use."""
import argparse
import csv
import math
import re
import sys

KINDS = ("setup", "hold")


def read_margins(file_name):
    margins = {}
    with open(file_name) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+::(setup|hold)_margin\((\w+)\)\s+([-0-9.]+)", line)
            if match:
                margins[(match.group(1), match.group(2))] = float(match.group(3))
    return margins


def read_slacks(file_name, kind):
    slacks = {}
    with open(file_name, newline="") as handle:
        for row in csv.DictReader(handle):
            if row[f"{kind}_ps"]:
                slacks[row["endpoint"]] = float(row[f"{kind}_ps"])
    return slacks


def stage_file(text):
    stage, separator, file_name = text.partition("=")
    if not separator or not stage or not file_name:
        raise argparse.ArgumentTypeError(f"expected STAGE=FILE, got '{text}'")
    return stage, file_name


def endpoint_class(name):
    if name.endswith("/SI"):
        return "scan input"
    if "macro/" in name:
        return "macro input"
    return "other"


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * (len(ordered) - 1) + 0.5))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--extracted", required=True, help="CSV of endpoint slacks with extracted parasitics")
    parser.add_argument("--stage", type=stage_file, action="append", required=True, metavar="STAGE=FILE")
    parser.add_argument("--margins", required=True, nargs="+",
                        help="the margins in use: the technology set-up's (Tcl), then any block's own")
    parser.add_argument("--allowance", type=float, required=True, help="ps added to the measured margin")
    parser.add_argument("--window", type=float, default=20.0,
                        help="ps above zero stage slack in which the least change is reported, for the allowance")
    args = parser.parse_args()

    in_use = {}
    for file_name in args.margins:
        in_use.update(read_margins(file_name))

    rows = []
    for kind in KINDS:
        after = read_slacks(args.extracted, kind)
        if not after:
            print(f"FAIL {args.extracted}: no {kind} slacks")
            return 1
        failing = {name for name, slack in after.items() if slack < 0}
        for stage, file_name in args.stage:
            if (kind, stage) not in in_use:
                print(f"FAIL no {kind} margin at {stage} in {' '.join(args.margins)}")
                return 1
            before = read_slacks(file_name, kind)
            common = sorted(set(before) & set(after))
            if not common:
                print(f"FAIL no endpoint has {kind} slack in both {file_name} and {args.extracted}")
                return 1
            print(f"{kind} at {stage}: slack after extraction less the slack at {stage}, ps")
            print(f"  {'endpoints':<12} {'count':>6} {'median':>7} {'5th pct':>8} {'1st pct':>8} {'least':>7}")
            for group in ("scan input", "macro input", "other", "all"):
                changes = [after[name] - before[name] for name in common if group in ("all", endpoint_class(name))]
                if changes:
                    print(f"  {group:<12} {len(changes):>6} {percentile(changes, 0.5):>7.1f} "
                          f"{percentile(changes, 0.05):>8.1f} {percentile(changes, 0.01):>8.1f} {min(changes):>7.1f}")
            near = [after[name] - before[name] for name in common if 0 <= before[name] < args.window]
            if near:
                print(f"  least change of the {len(near)} endpoints with 0 to {args.window:g} ps at {stage}: "
                      f"{min(near):.1f} ps")
            failed = [name for name in common if name in failing]
            worst = max(failed, key=lambda name: before[name]) if failed else None
            largest = before[worst] if worst else None
            needed = (max(0.0, math.floor(largest) + 1.0) if worst else 0.0) + args.allowance
            if worst:
                print(f"  largest {stage} slack of an endpoint that fails after extraction: {worst} "
                      f"{largest:.1f} ps at {stage}, {after[worst]:.1f} ps extracted")
            rows.append((kind, stage, len(common), len(failed), largest, needed, in_use[(kind, stage)]))

    print()
    print(f"{'kind':<6} {'stage':<6} {'endpoints':>9} {'failing after extraction':>25} "
          f"{'largest stage slack of a failing one':>37} {'needed':>7} {'in use':>7}")
    failures = []
    for kind, stage, count, failed, largest, needed, used in rows:
        largest_text = f"{largest:.1f} ps" if largest is not None else "none"
        print(f"{kind:<6} {stage:<6} {count:>9} {failed:>25} {largest_text:>37} {needed:>4.0f} ps {used:>4.0f} ps")
        if needed > used:
            failures.append(f"{kind} at {stage}: {needed:.0f} ps needed, {used:g} ps in use")
    print(f"needed: the next whole ps above the largest stage slack of a failing endpoint, at least 0, "
          f"plus {args.allowance:g} ps")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS every measured margin is within the one in use")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL cannot read the input: {error}")
        sys.exit(1)

#!/usr/bin/env python3
import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description="Clock skew and insertion delay at the slow corner, by sink group.")
    parser.add_argument("sinks", help="CSV of clock sinks (pin, clock, group, leaf_net, late_ps, early_ps)")
    parser.add_argument("--max-skew", type=float, default=80.0, help="ps, latest minus earliest sink of a clock")
    parser.add_argument("--max-insertion", type=float, default=350.0, help="ps, latest sink of a clock")
    args = parser.parse_args()

    arrivals = {}
    with open(args.sinks, newline="") as handle:
        for row in csv.DictReader(handle):
            late = float(row["late_ps"])
            arrivals.setdefault((row["clock"], "all"), []).append(late)
            arrivals.setdefault((row["clock"], row["group"]), []).append(late)
    if not arrivals:
        print(f"check_clock_tree: no clock sinks in {args.sinks}")
        return 1

    print(f"{'clock':<10} {'group':<7} {'sinks':>6} {'min_ps':>8} {'max_ps':>8} {'skew_ps':>8}")
    failures = []
    for (clock, group), values in sorted(arrivals.items()):
        low, high = min(values), max(values)
        print(f"{clock:<10} {group:<7} {len(values):>6} {low:>8.1f} {high:>8.1f} {high - low:>8.1f}")
        if group != "all":
            continue
        if high - low > args.max_skew:
            failures.append(f"{clock}: skew {high - low:.1f} ps over {args.max_skew:.0f} ps")
        if high > args.max_insertion:
            failures.append(f"{clock}: insertion delay {high:.1f} ps over {args.max_insertion:.0f} ps")

    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print("PASS clock skew and insertion delay")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError) as error:
        print(f"check_clock_tree: cannot read the input: {error}")
        sys.exit(1)

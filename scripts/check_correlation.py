#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys


def read_paths(file_name):
    with open(file_name, newline="") as handle:
        return [row for row in csv.DictReader(handle)]


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(round(share / 100.0 * (len(ordered) - 1))))]


def main():
    parser = argparse.ArgumentParser(
        description="Path delay after global routing against extracted path delay, on the worst setup paths.")
    parser.add_argument("global_route", help="CSV of paths timed on global routes")
    parser.add_argument("extracted", help="CSV of paths timed with extracted parasitics")
    parser.add_argument("--paths", type=int, default=1000, help="worst extracted paths compared")
    parser.add_argument("--median", type=float, default=5.0, help="percent, limit on the median error")
    parser.add_argument("--p95", type=float, default=10.0, help="percent, limit on the 95th percentile error")
    parser.add_argument("--least-matched", type=float, default=90.0,
                        help="percent of the compared paths that must be found in both files")
    args = parser.parse_args()

    # the first row of a pair is its worst path, as the file is sorted by slack
    estimated = {}
    for row in read_paths(args.global_route):
        estimated.setdefault((row["startpoint"], row["endpoint"]), float(row["path_delay_ps"]))
    worst = sorted(read_paths(args.extracted), key=lambda row: float(row["slack_ps"]))[:args.paths]
    if not worst:
        print(f"check_correlation: no paths in {args.extracted}")
        return 1

    errors = []
    for row in worst:
        key = (row["startpoint"], row["endpoint"])
        delay = float(row["path_delay_ps"])
        if key in estimated and delay > 0:
            errors.append(100.0 * abs(estimated[key] - delay) / delay)
    matched = 100.0 * len(errors) / len(worst)
    print(f"paths compared {len(worst)}, found at global route {len(errors)} ({matched:.1f} %)")
    if not errors:
        print("FAIL no path of the extracted set was timed at global route")
        return 1

    median = statistics.median(errors)
    p95 = percentile(errors, 95)
    print(f"error median {median:.2f} %, 95th percentile {p95:.2f} %, largest {max(errors):.2f} %")
    failures = []
    if matched < args.least_matched:
        failures.append(f"only {matched:.1f} % of the paths matched, under {args.least_matched:.0f} %")
    if median > args.median:
        failures.append(f"median error {median:.2f} % over {args.median:.0f} %")
    if p95 > args.p95:
        failures.append(f"95th percentile error {p95:.2f} % over {args.p95:.0f} %")
    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print("PASS global route correlation")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError) as error:
        print(f"check_correlation: cannot read the input: {error}")
        sys.exit(1)

#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(SL|L|R))\s+\S+\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cell instances of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--max-percent", type=float, default=35.0)
    args = parser.parse_args()

    counts = {"SL": 0, "L": 0, "R": 0}
    with open(args.netlist) as handle:
        for match in INSTANCE.finditer(handle.read()):
            if not PHYSICAL.match(match.group(1)):
                counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"check_vt_share: no standard cell instances in {args.netlist}")
        return 1

    share = 100.0 * counts["SL"] / total
    print(f"instances {total}: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({share:.1f} %)")
    if share > args.max_percent:
        print(f"FAIL SLVT share {share:.1f} % over {args.max_percent:.0f} %")
        return 1
    print("PASS SLVT share")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError) as error:
        print(f"check_vt_share: cannot read the input: {error}")
        sys.exit(1)

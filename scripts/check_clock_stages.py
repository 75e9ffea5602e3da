#!/usr/bin/env python3
import argparse
import csv
import sys

STAGES = (("pin to tap", "tap_ps", None), ("tap to gate", "gate_ps", "tap_ps"),
          ("gate to register", "register_ps", "gate_ps"))


def main():
    parser = argparse.ArgumentParser(description="Insertion delay by stage and the slew of every clock net.")
    parser.add_argument("stages", help="CSV of clock sinks with arrivals at the tap, the gate and the register")
    parser.add_argument("nets", help="CSV of clock nets by kind with their worst slew")
    parser.add_argument("--max-slew", type=float, default=60.0, help="ps at any load of a clock net")
    parser.add_argument("--budget", type=float, nargs=3, metavar=("ROOT_TAP", "TAP_GATE", "GATE_REGISTER"),
                        help="ps for each stage, printed against the largest figure")
    args = parser.parse_args()

    with open(args.stages, newline="") as handle:
        sinks = list(csv.DictReader(handle))
    with open(args.nets, newline="") as handle:
        nets = list(csv.DictReader(handle))
    if not sinks or not nets:
        print("check_clock_stages: no sinks or no tree nets in the input")
        return 1

    def stage(row, late, early):
        return float(row[late]) - (float(row[early]) if early else 0.0)

    latest = max(sinks, key=lambda row: float(row["register_ps"]))
    print(f"latest sink {latest['pin']} at {float(latest['register_ps']):.1f} ps, through {latest['tap']}")
    print(f"{'stage':<18} {'latest sink':>11} {'largest':>8} {'budget':>7} {'margin':>7}")
    # the budget is the latest sink's, whose stages sum to the insertion delay
    for index, (name, late, early) in enumerate(STAGES):
        largest = max(stage(row, late, early) for row in sinks)
        share = stage(latest, late, early)
        budget = f"{args.budget[index]:7.0f} {args.budget[index] - share:7.1f}" if args.budget else ""
        print(f"{name:<18} {share:11.1f} {largest:8.1f} {budget}")

    names = {"trunk": "trunk and H-tree", "tap": "tap", "gate": "clock gate", "leaf": "leaf and skew buffer"}
    kinds = {}
    for net in nets:
        kinds.setdefault(names[net["kind"]], []).append(net)
    if "trunk and H-tree" not in kinds or "tap" not in kinds:
        print("check_clock_stages: no trunk, H-tree or tap nets in the input")
        return 1
    failures = []
    for kind, members in sorted(kinds.items()):
        worst = max(members, key=lambda net: float(net["slew_ps"]))
        print(f"{kind} nets {len(members)}, worst slew {float(worst['slew_ps']):.1f} ps on {worst['net']}")
        failures += [net for net in members if float(net["slew_ps"]) > args.max_slew]
    for net in failures:
        print(f"FAIL {net['net']}: slew {float(net['slew_ps']):.1f} ps over {args.max_slew:.0f} ps")
    if not failures:
        print("PASS clock tree slews")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError) as error:
        print(f"check_clock_stages: cannot read the input: {error}")
        sys.exit(1)

#!/usr/bin/env python3
import argparse
import re
import sys

KINDS = [
    ("macro", None),
    ("flop", re.compile(r"^(SDF|DFF)")),
    ("clock_gate", re.compile(r"^ICG")),
    ("tap", re.compile(r"^TAPCELL")),
    ("tie", re.compile(r"^TIE")),
    ("buffer", re.compile(r"^(BUF|HB)")),
    ("inverter", re.compile(r"^INV")),
    ("logic", re.compile(r".")),
]


def read_sizes(lefs):
    sizes, classes = {}, {}
    for path in lefs:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                elif name and len(words) >= 2 and words[0] == "CLASS":
                    classes[name] = words[1]
    return sizes, classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes, classes = read_sizes(args.lef)
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    counts = {kind: 0 for kind, _ in KINDS}
    areas = {kind: 0.0 for kind, _ in KINDS}
    unknown = set()
    with open(args.netlist) as netlist:
        for line in netlist:
            match = instance.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire"):
                continue
            cell = match.group(1)
            if cell not in sizes:
                unknown.add(cell)
                continue
            if classes.get(cell) == "BLOCK":
                kind = "macro"
            else:
                kind = next(k for k, pattern in KINDS if pattern and pattern.match(cell))
            counts[kind] += 1
            areas[kind] += sizes[cell]
    if unknown:
        print("cells without a LEF size: " + " ".join(sorted(unknown)), file=sys.stderr)
        return 1

    cells = sum(counts.values())
    print(f"cells {cells} ({cells - counts['macro']} standard cells)")
    print(f"flops {counts['flop']}")
    for kind, _ in KINDS:
        print(f"  {kind:<11} {counts[kind]:7d} {areas[kind]:10.1f} um2")
    print(f"  {'total':<11} {cells:7d} {sum(areas.values()):10.1f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())

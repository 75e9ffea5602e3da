#!/usr/bin/env python3
"""Writes the design description of a patched copy of release 1.1, the base's design.json with every copied
project file named under the copy's folder."""
import argparse
import json
import os
import sys

COPIED = ("rtl/", "tb/", "constraints/", "sim/")
CARRIED = {"top", "files", "inc", "clocks", "reset", "more_resets", "bench", "spec", "model", "macros",
           "platform", "flow", "goal", "lineage"}


def moved(path, prefix):
    if isinstance(path, str) and path.startswith(COPIED):
        full = os.path.join(prefix, path)
        if not os.path.exists(full):
            sys.exit(f"FAIL {full}: named in the design description but missing from the patched copy")
        return full
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", required=True, help="the copy's folder, relative to the project's root")
    parser.add_argument("--plusargs", help="file of further bench runs, one line each")
    parser.add_argument("--bench-files", nargs="*", default=[], help="further bench files, relative to the copy")
    parser.add_argument("--clock", action="append", default=[], help="PORT=NS: the clock's period and target")
    args = parser.parse_args()
    design = json.load(open(args.design))
    unknown = set(design) - CARRIED
    if unknown:
        sys.exit(f"FAIL keys not carried over: {sorted(unknown)}")
    for setting in args.clock:
        port, _, period = setting.partition("=")
        clocks = [c for c in design["clocks"] if c["port"] == port]
        if len(clocks) != 1 or not period:
            sys.exit(f"FAIL --clock {setting}: no single clock on that port, or no period")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
    design["files"] = [moved(f, args.prefix) for f in design["files"]]
    design["inc"] = [moved(f, args.prefix) for f in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(f, args.prefix) for f in bench["files"]]
    for name in args.bench_files:
        full = moved(name, args.prefix)
        if full == name:
            sys.exit(f"FAIL {name}: a further bench file must lie in the copied tb/")
        bench["files"].insert(len(bench["files"]) - 1, full)
    if args.plusargs:
        for line in open(args.plusargs):
            line = line.strip()
            if line and not line.startswith("#"):
                if line in bench["plusargs"]:
                    sys.exit(f"FAIL {line}: already a bench run")
                bench["plusargs"].append(line)
    bench["inc"] = [moved(f, args.prefix) for f in bench["inc"]]
    bench["data"] = [moved(f, args.prefix) for f in bench["data"]]
    design["model"] = moved(design["model"], args.prefix)
    design["flow"]["sdc"] = [moved(f, args.prefix) for f in design["flow"]["sdc"]]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Power by kind from sign-off output folders (power/instances.tsv, with the clock network of power/clocks.log),
with each macro's fixed figure from its configuration. With two folders, each macro's clock-pin share of cycles
in the second is derived from the first, where a macro with no access shows its clock pin alone."""
import argparse
import csv
import os
import re
import sys
import tomllib

KINDS = ["macro fixed figure", "macro clock pins", "macro data pins", "macro leakage", "register clock tree",
         "clock gates", "registers", "hold cells", "logic"]
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_folder(folder, config):
    instances = os.path.join(folder, "power", "instances.tsv")
    clocks = os.path.join(folder, "power", "clocks.log")
    for path in (instances, clocks, config):
        if not os.path.exists(path):
            fail(f"{path}: no such file")
    macro_mw = tomllib.load(open(config, "rb")).get("power", {}).get("macro_mw")
    if not macro_mw:
        fail(f"{config}: no [power] macro_mw")
    clock_network = set()
    for line in open(clocks):
        if line.startswith("GROUP clock "):
            clock_network.add(line.split(maxsplit=2)[2].strip())
    if not clock_network:
        fail(f"{clocks}: no clock network")
    rows = []
    with open(instances) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{instances}: unexpected header {header}")
        for number, fields in enumerate(reader, start=2):
            try:
                name, cell = fields[0], fields[1]
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:6])
            except (ValueError, IndexError):
                fail(f"{instances}:{number}: cannot read")
            if len(fields) != 6 or abs(internal + switching + leakage - total) > 1e-6 + 1e-6 * abs(total):
                fail(f"{instances}:{number}: cannot read")
            rows.append((name, cell, internal, switching, leakage))
    return rows, clock_network, macro_mw


def breakdown(rows, clock_network, macro_mw):
    kinds = dict.fromkeys(KINDS, 0.0)
    macros = {}
    for name, cell, internal, switching, leakage in rows:
        if cell in macro_mw:
            kinds["macro fixed figure"] += macro_mw[cell]
            kinds["macro leakage"] += leakage
            macros[name] = (internal, switching)
            continue
        if cell.startswith("ICG"):
            kind = "clock gates"
        elif name in clock_network:
            kind = "register clock tree"
        elif REGISTER.match(cell):
            kind = "registers"
        elif name.startswith("hold"):
            kind = "hold cells"
        else:
            kind = "logic"
        kinds[kind] += internal + switching + leakage
    return kinds, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="sign-off output folders: release before, then after")
    parser.add_argument("--config", nargs="+", required=True, help="the configuration of each folder")
    args = parser.parse_args()
    if len(args.config) != len(args.folders) or len(args.folders) > 2:
        fail("give one or two folders, each with its configuration")
    loaded = [read_folder(folder, config) for folder, config in zip(args.folders, args.config)]

    # a macro with no access in the first folder shows its free-running clock pin alone
    first_macros = {name: (internal, switching) for name, cell, internal, switching, leakage in loaded[0][0]
                    if cell in loaded[0][2]}
    if not first_macros:
        fail("no macros in the first folder")
    idle_clock_mw = min(internal for internal, switching in first_macros.values())
    results = [breakdown(*data) for data in loaded]
    kinds, macros = results[0]
    kinds["macro clock pins"] = idle_clock_mw * len(macros)
    kinds["macro data pins"] = sum(internal + switching for internal, switching in macros.values()) \
        - kinds["macro clock pins"]

    print(f"free-running macro clock pin: {idle_clock_mw:.4f} mW, the least internal power of any macro in "
          f"{args.folders[0]}")
    shares = {}
    if len(results) == 2:
        after = results[1][1]
        clock_pins = 0.0
        data_pins = 0.0
        for name, (internal, switching) in sorted(first_macros.items()):
            if name not in after:
                fail(f"macro {name} missing from {args.folders[1]}")
            data_part = internal - idle_clock_mw
            clock_part = after[name][0] - data_part
            shares[name] = clock_part / idle_clock_mw
            clock_pins += clock_part
            data_pins += data_part + after[name][1]
        results[1][0]["macro clock pins"] = clock_pins
        results[1][0]["macro data pins"] = data_pins

    header = f"{'kind':22}" + "".join(f"{os.path.basename(os.path.normpath(folder)):>16}" for folder in args.folders)
    print(header)
    for kind in KINDS:
        print(f"{kind:22}" + "".join(f"{result[0][kind]:13.3f} mW" for result in results))
    print(f"{'total':22}" + "".join(f"{sum(result[0].values()):13.3f} mW" for result in results))
    if shares:
        print(f"{'macro':16} {'internal_before_mw':>18} {'internal_after_mw':>18} {'clock_share_pct':>16}")
        for name in sorted(shares):
            print(f"{name:16} {first_macros[name][0]:18.4f} {results[1][1][name][0]:18.4f} {100 * shares[name]:16.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

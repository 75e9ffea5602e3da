#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

CAPACITANCE_UNITS = {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "UF": 1e6}
RESISTANCE_UNITS = {"OHM": 1e-3, "KOHM": 1.0, "MOHM": 1e3}


class SpefError(Exception):
    pass


# total net capacitance in pF, total resistance in kohm and the net count of one SPEF file
def spef_totals(path):
    if not path.is_file():
        raise SpefError(f"missing file {path}")
    capacitance_unit = resistance_unit = None
    capacitance = resistance = capacitors = 0.0
    nets = 0
    section = "header"
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            word = fields[0]
            try:
                if word == "*C_UNIT":
                    capacitance_unit = float(fields[1]) * CAPACITANCE_UNITS[fields[2].upper()]
                elif word == "*R_UNIT":
                    resistance_unit = float(fields[1]) * RESISTANCE_UNITS[fields[2].upper()]
                elif word == "*D_NET":
                    if capacitance_unit is None or resistance_unit is None:
                        raise SpefError("a net before the units")
                    capacitance += float(fields[2]) * capacitance_unit
                    nets += 1
                    section = "net"
                elif word == "*R_NET":
                    raise SpefError("reduced nets are not read")
                elif word in ("*CONN", "*CAP", "*RES"):
                    if section not in ("net", "*CONN", "*CAP", "*RES"):
                        raise SpefError(f"{word} outside a net")
                    section = word
                elif word == "*END":
                    section = "between"
                elif section == "*RES":
                    if len(fields) != 4:
                        raise SpefError("resistor without two nodes and a value")
                    resistance += float(fields[3]) * resistance_unit
                elif section == "*CAP":
                    if len(fields) not in (3, 4):
                        raise SpefError("capacitor without one or two nodes and a value")
                    capacitors += float(fields[-1]) * capacitance_unit
                elif section == "*CONN":
                    if word not in ("*P", "*I", "*C", "*L", "*D", "*S"):
                        raise SpefError("unknown connection")
                elif section in ("net", "between"):
                    raise SpefError("line outside a section")
            except (IndexError, KeyError, ValueError) as error:
                raise SpefError(f"{path}:{number}: cannot read '{line.strip()}' ({error})")
            except SpefError as error:
                raise SpefError(f"{path}:{number}: {error}: '{line.strip()}'")
    if nets == 0:
        raise SpefError(f"{path}: no nets")
    if section in ("*CONN", "*CAP", "*RES"):
        raise SpefError(f"{path}: the last net has no *END")
    # each coupling is listed under both of its nets, so the capacitors add up to the nets' totals
    if abs(capacitors - capacitance) > 1e-3 * capacitance:
        raise SpefError(f"{path}: the nets' totals give {capacitance:.3f} pF, their capacitors {capacitors:.3f} pF")
    return capacitance, resistance, nets


# setup slack of each endpoint, from the table of flow/spef_paths.tcl
def endpoint_slacks(path):
    if not path.is_file():
        raise SpefError(f"missing path table {path}")
    slacks = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                slacks[row["endpoint"]] = float(row["slack_ps"])
            except (KeyError, TypeError, ValueError):
                raise SpefError(f"{path}: cannot read row {row}")
    if not slacks:
        raise SpefError(f"{path}: no paths")
    return slacks


def main():
    parser = argparse.ArgumentParser(
        description="Hand-off parasitics against sign-off's of the same layout: totals and setup slack.")
    parser.add_argument("--handoff", type=Path, required=True, help="hand-off SPEF")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's SPEF of the same corner")
    parser.add_argument("--handoff-paths", type=Path, required=True, help="endpoint table timed with the hand-off SPEF")
    parser.add_argument("--signoff-paths", type=Path, required=True, help="endpoint table timed with sign-off's SPEF")
    parser.add_argument("--capacitance-tolerance", type=float, required=True, help="percent")
    parser.add_argument("--resistance-tolerance", type=float, required=True, help="percent")
    parser.add_argument("--slack-tolerance", type=float, required=True, help="ps")
    parser.add_argument("--paths", type=int, default=10, help="worst endpoints under sign-off's parasitics compared")
    arguments = parser.parse_args()

    try:
        handoff = spef_totals(arguments.handoff)
        signoff = spef_totals(arguments.signoff)
        handoff_slacks = endpoint_slacks(arguments.handoff_paths)
        signoff_slacks = endpoint_slacks(arguments.signoff_paths)
    except (SpefError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    failures = []
    print(f"hand-off  {arguments.handoff}")
    print(f"sign-off  {arguments.signoff}")
    print(f"{'figure':24} {'hand-off':>10} {'sign-off':>10} {'difference':>12} {'tolerance':>10}")
    print(f"{'nets':24} {handoff[2]:10d} {signoff[2]:10d}")

    for name, index, unit, tolerance in (("capacitance", 0, "pF", arguments.capacitance_tolerance),
                                         ("resistance", 1, "kohm", arguments.resistance_tolerance)):
        ours, theirs = handoff[index], signoff[index]
        difference = 100.0 * (ours - theirs) / theirs
        verdict = "PASS" if abs(difference) <= tolerance else "FAIL"
        print(f"{name + ' (' + unit + ')':24} {ours:10.3f} {theirs:10.3f} {difference:+10.2f} % {tolerance:8.0f} %  {verdict}")
        if verdict == "FAIL":
            failures.append(f"{name}: {difference:+.2f} % against sign-off's, over {tolerance:.0f} %")

    ours, theirs = min(handoff_slacks.values()), min(signoff_slacks.values())
    difference = ours - theirs
    verdict = "PASS" if abs(difference) <= arguments.slack_tolerance else "FAIL"
    print(f"{'worst setup slack (ps)':24} {ours:10.2f} {theirs:10.2f} {difference:+9.2f} ps "
          f"{arguments.slack_tolerance:7.0f} ps  {verdict}")
    if verdict == "FAIL":
        failures.append(f"worst setup slack: {difference:+.2f} ps against sign-off's, over {arguments.slack_tolerance:.0f} ps")

    worst = sorted(signoff_slacks, key=signoff_slacks.get)[:arguments.paths]
    print(f"\nsetup slack (ps) of the {len(worst)} worst endpoints under sign-off's parasitics")
    print(f"{'hand-off':>10} {'sign-off':>10} {'difference':>10}  endpoint")
    for endpoint in worst:
        if endpoint not in handoff_slacks:
            print(f"{'-':>10} {signoff_slacks[endpoint]:10.2f} {'-':>10}  {endpoint}  FAIL")
            failures.append(f"path: {endpoint} has no setup path with the hand-off SPEF")
            continue
        difference = handoff_slacks[endpoint] - signoff_slacks[endpoint]
        verdict = "PASS" if abs(difference) <= arguments.slack_tolerance else "FAIL"
        print(f"{handoff_slacks[endpoint]:10.2f} {signoff_slacks[endpoint]:10.2f} {difference:+10.2f}  {endpoint}  {verdict}")
        if verdict == "FAIL":
            failures.append(f"path: {endpoint} {difference:+.2f} ps against sign-off's, over "
                            f"{arguments.slack_tolerance:.0f} ps")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

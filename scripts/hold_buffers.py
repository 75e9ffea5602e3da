#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

STATEMENT = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLASSES = ("scan shift", "functional", "macro inputs")


def read_instances(file_name):
    with open(file_name) as handle:
        text = handle.read()
    instances = []
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        pins = {}
        for pin, nets in CONNECTION.findall(match.group(3)):
            pins[pin] = [net.strip() for net in nets.strip("{}").split(",") if net.strip()]
        instances.append((match.group(1), match.group(2), pins))
    return instances


def name_class(name):
    if name.startswith("hold_scan"):
        return "scan shift"
    if name.startswith("hold_macro"):
        return "macro inputs"
    return "functional"


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a netlist (buffers named hold*) by class, from their names and from their loads.")
    parser.add_argument("netlist")
    args = parser.parse_args()

    instances = read_instances(args.netlist)
    loads = defaultdict(list)
    hold = {}
    cells = 0
    for master, name, pins in instances:
        if "_ASAP7_75t_" in master and not PHYSICAL.match(master):
            cells += 1
        is_hold = re.match(r"(BUF|HB)", master) is not None and name.lstrip("\\").startswith("hold")
        if is_hold:
            hold[name] = pins["Y"][0]
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS or master.startswith("fakeram") and pin.startswith("rd_out"):
                continue
            kind = "hold" if is_hold else ("SI" if master.startswith("SDFH") and pin == "SI" else
                                           "macro" if master.startswith("fakeram") else "other")
            for net in nets:
                loads[net].append((kind, name))
    if cells == 0:
        print(f"hold_buffers: no standard cells in {args.netlist}")
        return 1

    # the loads at the end of each run of hold cells
    def final_loads(net, depth=0):
        found = set()
        for kind, name in loads.get(net, []):
            if kind == "hold" and depth < 32:
                found |= final_loads(hold[name], depth + 1)
            else:
                found.add(kind)
        return found

    by_name = Counter()
    by_load = Counter()
    for name, net in hold.items():
        by_name[name_class(name.lstrip("\\"))] += 1
        ends = final_loads(net)
        by_load["macro inputs" if "macro" in ends else "scan shift" if ends == {"SI"} else "functional"] += 1

    print(f"{'class':<14} {'by name':>8} {'by load':>8}")
    for kind in CLASSES:
        print(f"{kind:<14} {by_name[kind]:>8} {by_load[kind]:>8}")
    print(f"{'all':<14} {sum(by_name.values()):>8} {sum(by_load.values()):>8}")
    print(f"standard cells without taps and fill {cells}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, IndexError, ValueError) as error:
        print(f"hold_buffers: cannot read the netlist: {error}")
        sys.exit(1)

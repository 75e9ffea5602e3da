#!/usr/bin/env python3
"""Rewires the macro clock gates in a copy of a flat netlist: each enable to its macro's access, two enables
swapped, or each scan enable tied low. The input file is never written."""
import argparse
import os
import re
import sys

MACROS = ["u_fence0", "u_fence1", "u_filter0", "u_filter1", "u_ikey0", "u_ikey1", "u_ikey2", "u_ikey3",
          "u_iptr0", "u_iptr1", "u_iptr2", "u_iptr3"]

# a net in a pin connection: an escaped name (ends at white space), a plain name with an optional bit, or a
# constant bit
NET = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|1'b[01])"
TIE_CELL = re.compile(r"^TIEHI\w*$")


class NetlistError(Exception):
    pass


def instance(text, name):
    """(start, end, cell) of the one instance called name (escaped in the netlist), its text up to ');'"""
    pattern = re.compile(r"^[ \t]*(\w+)[ \t]+" + re.escape("\\" + name) + r"\s+\(", re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise NetlistError(f"{len(found)} instances named {name} in the netlist, expected one")
    end = text.find(");", found[0].end())
    if end < 0:
        raise NetlistError(f"instance {name} has no end")
    return found[0].start(), end + 2, found[0].group(1)


def pin_net(block, pin, name):
    found = re.findall(r"\." + pin + r"\s*\(\s*" + NET + r"\s*\)", block)
    if len(found) != 1:
        raise NetlistError(f"{name} has {len(found)} connections of pin {pin} to a single net, expected one")
    return found[0].strip() + (" " if found[0].startswith("\\") else "")


def set_pin(text, name, pin, net):
    start, end, _ = instance(text, name)
    block = text[start:end]
    new_block, count = re.subn(r"(\." + pin + r"\s*\(\s*)" + NET + r"(\s*\))",
                               lambda match: match.group(1) + net + match.group(3), block)
    if count != 1:
        raise NetlistError(f"{name}: pin {pin} not found once")
    return text[:start] + new_block + text[end:]


def tie_driver(text, macro, net):
    """the tie-high instance of macro's gate that drives net, or None"""
    pattern = re.compile(r"^[ \t]*(\w+)[ \t]+\\(" + re.escape(macro) + r"\.u_gate\.u_icg_\d+)\s+\(([^;]*?)\);", re.M)
    for match in pattern.finditer(text):
        if TIE_CELL.match(match.group(1)) and pin_net(match.group(3), "H", match.group(2)) == net:
            return match.group(2)
    return None


def gate_all(text, macros):
    for macro in macros:
        gate = f"{macro}.u_gate.u_icg"
        start, end, cell = instance(text, f"{macro}.macro")
        access = pin_net(text[start:end], "ce_in", f"{macro}.macro")
        start, end, cell = instance(text, gate)
        if not cell.startswith("ICG"):
            raise NetlistError(f"{gate} is a {cell}, not a clock gate")
        enable = pin_net(text[start:end], "ENA", gate)
        tie = tie_driver(text, macro, enable)
        if tie is None:
            raise NetlistError(f"{gate}: ENA ({enable.strip()}) is not driven by a tie-high cell of the gate; "
                               "is the netlist gated already?")
        text = set_pin(text, gate, "ENA", access)
        print(f"GATED {macro} ENA {enable.strip()} -> {access.strip()} (ce_in of {macro}.macro; {tie} left without load)")
    return text


def swap(text, first, second):
    nets = []
    for macro in (first, second):
        gate = f"{macro}.u_gate.u_icg"
        start, end, cell = instance(text, gate)
        enable = pin_net(text[start:end], "ENA", gate)
        if tie_driver(text, macro, enable) is not None:
            raise NetlistError(f"{gate}: ENA is still tied high; swap only gated netlists")
        nets.append(enable)
    if nets[0] == nets[1]:
        raise NetlistError(f"the gates of {first} and {second} share ENA net {nets[0].strip()}; a swap changes nothing")
    text = set_pin(text, f"{first}.u_gate.u_icg", "ENA", nets[1])
    text = set_pin(text, f"{second}.u_gate.u_icg", "ENA", nets[0])
    print(f"SWAPPED {first} ENA {nets[0].strip()} -> {nets[1].strip()}, {second} ENA {nets[1].strip()} -> {nets[0].strip()}")
    return text


def tie_scan(text, macros):
    for macro in macros:
        gate = f"{macro}.u_gate.u_icg"
        start, end, cell = instance(text, gate)
        if not cell.startswith("ICG"):
            raise NetlistError(f"{gate} is a {cell}, not a clock gate")
        scan = pin_net(text[start:end], "SE", gate)
        if scan.startswith("1'b"):
            raise NetlistError(f"{gate}: SE is tied to {scan} already")
        text = set_pin(text, gate, "SE", "1'b0")
        print(f"TIED {macro} SE {scan.strip()} -> 1'b0")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, help="the netlist read (never written)")
    parser.add_argument("--out", required=True, help="the rewired copy")
    parser.add_argument("--gate", action="store_true",
                        help="connect every gate's ENA to its macro's ce_in net; the tie-high cell stays, unloaded")
    parser.add_argument("--swap", nargs=2, metavar=("A", "B"),
                        help="swap the ENA nets of the gates of macros A and B, which must be gated already")
    parser.add_argument("--tie-scan", action="store_true", help="tie every gate's SE low")
    parser.add_argument("--macros", nargs="+", default=MACROS)
    args = parser.parse_args()
    if not (args.gate or args.swap or args.tie_scan):
        parser.error("give --gate, --swap, --tie-scan or more than one, done in that order")
    try:
        with open(args.netlist) as handle:
            text = handle.read()
        if args.gate:
            text = gate_all(text, args.macros)
        if args.swap:
            text = swap(text, *args.swap)
        if args.tie_scan:
            text = tie_scan(text, args.macros)
        with open(args.out + ".tmp", "w") as handle:
            handle.write(text)
    except (OSError, NetlistError) as error:
        print(f"gating_netlist: {error}", file=sys.stderr)
        return 1
    os.replace(args.out + ".tmp", args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())

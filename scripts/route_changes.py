#!/usr/bin/env python3
"""Compares a metal-only change with its start, both as routed DEF: cells, pins, die area, supply wiring and
clock nets must be unchanged, no changed net may touch a held layer or run above the top routing layer, and the
rerouted nets must stay within a bound. Prints each rerouted net and the signal wire per layer."""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
VIA_LAYERS = re.compile(r"^VIA(\d)(\d)")


class Failures:
    def __init__(self):
        self.count = 0

    def add(self, text):
        self.count += 1
        print(f"FAIL {text}")


def statements(lines, start, end):
    """Yields each '- name ... ;' statement of a DEF section as one string."""
    text = []
    for line in lines[start:end]:
        stripped = line.strip()
        if stripped.startswith("- ") and text:
            yield " ".join(text)
            text = []
        if stripped:
            text.append(stripped)
        if stripped.endswith(";") and text:
            yield " ".join(text)
            text = []
    if text:
        yield " ".join(text)


def read_def(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        sys.exit(f"FAIL {path}: {error.strerror}")
    sections = {}
    header = []
    opened = None
    for number, line in enumerate(lines):
        word = line.split()[:2]
        if not word:
            continue
        if word[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS") and len(word) == 2 and opened is None:
            opened = (word[0], number + 1)
        elif word[0] == "END" and opened and len(word) == 2 and word[1] == opened[0]:
            sections[opened[0]] = (opened[1], number)
            opened = None
        elif opened is None and word[0] == "DIEAREA":
            header.append(line.strip())
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if name not in sections:
            sys.exit(f"FAIL {path}: no {name} section")
    design = {"diearea": header, "vias": {}}
    if "VIAS" in sections:
        for statement in statements(lines, *sections["VIAS"]):
            name = statement.split()[1]
            layers = set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", statement))
            for bottom, cut, top in re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", statement):
                layers |= {bottom, top}
            design["vias"][name] = layers
    design["components"] = {}
    for statement in statements(lines, *sections["COMPONENTS"]):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            sys.exit(f"FAIL {path}: cannot read component: {statement[:80]}")
        design["components"][fields[1]] = " ".join(fields[2:])
    design["pins"] = {}
    for statement in statements(lines, *sections["PINS"]):
        design["pins"][statement.split()[1]] = statement
    design["special"] = {}
    for statement in statements(lines, *sections["SPECIALNETS"]):
        design["special"][statement.split()[1]] = statement
    design["nets"] = {}
    design["clock_nets"] = set()
    for statement in statements(lines, *sections["NETS"]):
        fields = statement.split()
        if len(fields) < 2 or fields[0] != "-":
            sys.exit(f"FAIL {path}: cannot read net: {statement[:80]}")
        connections, _, routing = statement.partition("+ ROUTED")
        if "+ USE CLOCK" in connections:
            design["clock_nets"].add(fields[1])
        connections = connections.split("+")[0]
        design["nets"][fields[1]] = (" ".join(sorted(re.findall(r"\(\s*\S+\s+\S+\s*\)", connections))), routing)
    return design


def via_layers(name, vias):
    match = VIA_LAYERS.match(name)
    if match:
        return {f"M{match.group(1)}", f"M{match.group(2)}"}
    return vias.get(name, {name})


def wiring(routing, vias):
    """Wire length per layer in database units, and every layer that a wire or via touches."""
    lengths = {}
    touched = set()
    for segment in routing.split(" NEW "):
        segment = segment.strip().rstrip(";").strip()
        if not segment:
            continue
        layer = segment.split()[0]
        touched.add(layer)
        previous = None
        for x, y in POINT.findall(segment.split(" RECT ")[0]):
            if previous:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                lengths[layer] = lengths.get(layer, 0) + abs(x - previous[0]) + abs(y - previous[1])
            else:
                x, y = int(x), int(y)
            previous = (x, y)
        tail = re.sub(r"\([^)]*\)", " ", segment.split(" RECT ")[0]).split()[1:]
        for word in tail:
            if word not in ("*", "MASK", "TAPER", "STYLE", "VIRTUAL") and not re.fullmatch(r"-?\d+", word):
                touched |= via_layers(word, vias)
    return lengths, touched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("--max-nets", type=int, required=True)
    parser.add_argument("--held-layers", nargs="*", default=[])
    parser.add_argument("--top-layer", required=True)
    args = parser.parse_args()
    start = read_def(args.start)
    changed = read_def(args.changed)
    failures = Failures()
    held = set(args.held_layers)
    top = int(args.top_layer.lstrip("M"))

    if start["diearea"] != changed["diearea"]:
        failures.add("die area changed")
    for name in sorted(set(start["components"]) | set(changed["components"])):
        before = start["components"].get(name)
        after = changed["components"].get(name)
        if before is None:
            failures.add(f"component added: {name} {after}")
        elif after is None:
            failures.add(f"component removed: {name} {before}")
        elif before.split()[0] != after.split()[0]:
            failures.add(f"component resized: {name} {before.split()[0]} to {after.split()[0]}")
        elif before != after:
            failures.add(f"component moved: {name} {before} to {after}")
    for name in sorted(set(start["pins"]) | set(changed["pins"])):
        if start["pins"].get(name) != changed["pins"].get(name):
            failures.add(f"pin changed: {name}")
    for name in sorted(set(start["special"]) | set(changed["special"])):
        if start["special"].get(name) != changed["special"].get(name):
            failures.add(f"special net {name} changed")

    totals_before = {}
    totals_after = {}
    rerouted = 0
    for name in sorted(set(start["nets"]) | set(changed["nets"])):
        connections_before, routing_before = start["nets"].get(name, ("", ""))
        connections_after, routing_after = changed["nets"].get(name, ("", ""))
        lengths_before, layers_before = wiring(routing_before, start["vias"])
        lengths_after, layers_after = wiring(routing_after, changed["vias"])
        for layer, length in lengths_before.items():
            totals_before[layer] = totals_before.get(layer, 0) + length
        for layer, length in lengths_after.items():
            totals_after[layer] = totals_after.get(layer, 0) + length
        above = sorted(layer for layer in layers_after if layer.startswith("M") and layer[1:].isdigit()
                       and int(layer[1:]) > top)
        if above:
            failures.add(f"net {name} above {args.top_layer}: {' '.join(above)}")
        if routing_before == routing_after and connections_before == connections_after:
            continue
        rerouted += 1
        if name in start["clock_nets"] | changed["clock_nets"]:
            failures.add(f"clock net {name} changed")
        for layer in sorted((layers_before | layers_after) & held):
            failures.add(f"net {name} on {layer}")
        kind = "connections and wire" if connections_before != connections_after else "wire"
        if routing_before == routing_after:
            kind = "connections"
        print(f"net {name}: {kind} changed, {sum(lengths_before.values()) / 1000:.2f} um before, "
              f"{sum(lengths_after.values()) / 1000:.2f} um after")

    print(f"{'layer':6} {'before_um':>12} {'after_um':>12} {'change_um':>10}")
    for layer in sorted(set(totals_before) | set(totals_after), key=lambda name: (len(name), name)):
        before = totals_before.get(layer, 0) / 1000
        after = totals_after.get(layer, 0) / 1000
        print(f"{layer:6} {before:12.2f} {after:12.2f} {after - before:10.2f}")
    print(f"nets rerouted {rerouted}, bound {args.max_nets}; clock nets {len(changed['clock_nets'])}")
    if rerouted > args.max_nets:
        failures.add(f"{rerouted} nets rerouted, bound {args.max_nets}")
    print("PASS" if failures.count == 0 else f"FAIL {failures.count} faults")
    return 1 if failures.count else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Compares two synthesized netlists of one design endpoint by endpoint and writes the cones that a functional
ECO must carry into the routed database, as Tcl data for flow/function_eco.tcl."""
import argparse
import gzip
import random
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG)")
DATA_PINS = {"D", "ENA"}
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def read_directions(lefs):
    outputs = {}
    for path in lefs:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin.split("[")[0])
    return outputs


def read_functions(libs):
    functions = {}
    cell = pin = None
    for path in libs:
        handle = gzip.open(path, "rt") if path.endswith(".gz") else open(path)
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1).replace("!", " ~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = compile(text.strip(), f"{cell}.{pin}", "eval")
    return functions


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, outputs):
    """cells: name -> (master, [(pin, bit, net)]); ports: set of port bits"""
    cells = {}
    ports = {}
    current = None
    for line in open(path):
        stripped = line.strip()
        words = stripped.rstrip(";").replace(",", " ").split()
        if words and words[0] in ("input", "output") and current is None:
            direction = words[0]
            width = 1
            rest = words[1:]
            if rest and rest[0].startswith("["):
                high, low = map(int, rest[0][1:-1].split(":"))
                rest = rest[1:]
                for name in rest:
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = direction
            else:
                for name in rest:
                    ports[name] = direction
            continue
        match = INSTANCE.match(line.rstrip())
        if match and match.group(1) not in ("module",):
            current = plain(match.group(2))
            cells[current] = (match.group(1), [])
            continue
        if current is None:
            continue
        if stripped == ");":
            current = None
            continue
        match = CONNECTION.match(stripped)
        if not match:
            sys.exit(f"FAIL {path}: unparsed line in {current}: {stripped[:80]}")
        pin, expression = match.groups()
        expression = expression.strip()
        if expression.startswith("{"):
            nets = [plain(n.strip()) for n in expression.strip("{} ").split(",")]
            width = len(nets)
            for index, net in enumerate(nets):
                cells[current][1].append((pin, width - 1 - index, net))
        elif expression:
            cells[current][1].append((pin, None, plain(expression)))
    for name, (master, _) in cells.items():
        if master not in outputs:
            sys.exit(f"FAIL {path}: {name} is a {master}, which no LEF describes")
    return cells, ports


class Design:
    def __init__(self, path, outputs):
        self.cells, self.ports = read_netlist(path, outputs)
        self.outputs = outputs
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, bit, net in pins:
                if pin in outputs[master]:
                    self.driver[net] = (name, pin, bit)
        self.memo = {}

    def is_boundary(self, cell):
        master = self.cells[cell][0]
        return SEQUENTIAL.match(master) or master.startswith("fakeram")

    def simulate(self, functions, leaf_value):
        """values of every net, as integers whose bits are the random patterns"""
        values = {}
        order = []
        for net in list(self.driver) + [p for p, d in self.ports.items() if d == "input"]:
            stack = [net]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                if top not in self.driver:
                    values[top] = leaf_value(("port", top))
                    stack.pop()
                    continue
                cell, pin, bit = self.driver[top]
                master, pins = self.cells[cell]
                if self.is_boundary(cell):
                    values[top] = leaf_value(("reg", cell, pin, bit))
                    stack.pop()
                    continue
                inputs = {p: n for p, b, n in pins if p not in self.outputs[master]}
                missing = [n for n in inputs.values() if n not in values]
                if missing:
                    stack.extend(missing)
                    continue
                if master not in functions or pin not in functions[master]:
                    sys.exit(f"FAIL {master}: no Liberty function for pin {pin}")
                values[top] = eval(functions[master][pin], {}, {p: values[n] for p, n in inputs.items()}) & MASK
                stack.pop()
        return values

    def endpoints(self):
        found = {}
        for name, (master, pins) in self.cells.items():
            if SEQUENTIAL.match(master):
                for pin, bit, net in pins:
                    if pin in DATA_PINS:
                        found[(name, pin, bit)] = net
            elif master.startswith("fakeram"):
                for pin, bit, net in pins:
                    if pin not in self.outputs[master] and pin != "clk":
                        found[(name, pin, bit)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found[("port", port, None)] = port
        return found

    def cone(self, net, cells, leaves):
        stack = [net]
        while stack:
            top = stack.pop()
            if top not in self.driver:
                leaves[top] = ("port", top) if self.ports.get(top) == "input" else ("undriven", top)
                continue
            cell, pin, bit = self.driver[top]
            if self.is_boundary(cell):
                leaves[top] = ("pin", cell, pin if bit is None else f"{pin}[{bit}]")
                continue
            if cell in cells:
                continue
            cells.add(cell)
            master, pins = self.cells[cell]
            stack.extend(n for p, b, n in pins if p not in self.outputs[master])


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        sys.exit(f"FAIL name with braces or spaces: {text}")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="the base's synthesized netlist")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--tcl", required=True, help="the data for the ECO stage")
    parser.add_argument("--rounds", type=int, default=1,
                        help=f"rounds of {PATTERNS} random patterns, each from its own seed")
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    old = Design(args.old, outputs)
    new = Design(args.new, outputs)

    old_registers = {n for n, (m, _) in old.cells.items() if old.is_boundary(n)}
    new_registers = {n for n, (m, _) in new.cells.items() if new.is_boundary(n)}
    removed = sorted(old_registers - new_registers)
    if removed:
        sys.exit(f"FAIL registers removed by the patch, which this ECO does not handle: {removed}")
    added = sorted(new_registers - old_registers)
    # registers keep their place and master in the database; synthesis may pick another drive or Vt

    functions = read_functions(args.lib)
    patterns = {}

    def leaf_value(leaf):
        if leaf not in patterns:
            patterns[leaf] = generator.getrandbits(PATTERNS)
        return patterns[leaf]

    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    differing = set()
    for round_index in range(args.rounds):
        patterns.clear()
        generator = random.Random(1 + round_index)
        old_values = old.simulate(functions, leaf_value)
        new_values = new.simulate(functions, leaf_value)
        for key, net in new_endpoints.items():
            if key[0] == "port":
                if old_values[old_endpoints[key]] != new_values[net]:
                    sys.exit(f"FAIL output port {key[1]} changed its function, which this ECO does not handle")
            elif key in old_endpoints and old_values[old_endpoints[key]] != new_values[net]:
                differing.add(key)

    # a rare condition, such as one register address, can escape the random values, but a function that
    # reads a new register has changed
    def reads_new_register(net):
        cells, leaves = set(), {}
        new.cone(net, cells, leaves)
        return any(leaf[0] == "pin" and leaf[1] in added for leaf in leaves.values())

    changed = []
    for key, net in sorted(new_endpoints.items(), key=lambda item: str(item[0])):
        if key[0] == "port":
            continue
        if key[0] in added:
            changed.append((key, net))
        elif key not in old_endpoints:
            sys.exit(f"FAIL {key}: a new pin on an existing register")
        elif key in differing or reads_new_register(net):
            changed.append((key, net))

    cells, leaves = set(), {}
    for key, net in changed:
        new.cone(net, cells, leaves)
    undriven = [net for net, leaf in leaves.items() if leaf[0] == "undriven"]
    if undriven:
        sys.exit(f"FAIL undriven nets in the new cones: {undriven[:5]}")

    with open(args.tcl, "w") as out:
        out.write(f"# generated by scripts/eco_patch.py from {args.old} and {args.new}; do not edit\n")
        out.write("set eco_new_registers {\n")
        for name in added:
            master, pins = new.cells[name]
            connections = " ".join(f"{p} {tcl_word(n)}" for p, b, n in pins)
            out.write(f"  {{{tcl_word(odb_name(name))} {master} {{{connections}}}}}\n")
        out.write("}\nset eco_clock_registers {\n")
        clocks = {dict((p, n) for p, b, n in new.cells[name][1])["CLK"] for name in added}
        for clock in sorted(clocks):
            names = sorted(odb_name(n) for n, (m, pins) in new.cells.items()
                           if n not in added and re.match(r"^(DFF|SDF)", m)
                           and any(p == "CLK" and net == clock for p, b, net in pins))
            out.write(f"  {tcl_word(clock)} {{{' '.join(tcl_word(n) for n in names)}}}\n")
        out.write("}\nset eco_endpoints {\n")
        for (cell, pin, bit), net in changed:
            pin_name = pin if bit is None else f"{pin}[{bit}]"
            out.write(f"  {{{tcl_word(odb_name(cell))} {pin_name} {tcl_word(net)} {'new' if cell in added else 'old'}}}\n")
        out.write("}\nset eco_cells {\n")
        for name in sorted(cells):
            master, pins = new.cells[name]
            connections = " ".join(f"{p} {tcl_word(n)}" for p, b, n in pins)
            out.write(f"  {{{tcl_word(name)} {master} {{{connections}}}}}\n")
        out.write("}\nset eco_leaves {\n")
        for net, leaf in sorted(leaves.items()):
            if leaf[0] == "port":
                out.write(f"  {{{tcl_word(net)} port {tcl_word(leaf[1])}}}\n")
            else:
                kind = "new" if leaf[1] in added else "pin"
                out.write(f"  {{{tcl_word(net)} {kind} {tcl_word(odb_name(leaf[1]))} {leaf[2]}}}\n")
        out.write("}\n")

    print(f"registers added: {len(added)}")
    for name in added:
        print(f"  {name} {new.cells[name][0]}")
    print(f"endpoints changed: {len(changed)}")
    for (cell, pin, bit), net in changed:
        print(f"  {cell} {pin}{'' if bit is None else f'[{bit}]'}")
    print(f"cone cells: {len(cells)}, cone leaves: {len(leaves)}")


if __name__ == "__main__":
    main()

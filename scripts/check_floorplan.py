#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PAIRS = [("filter0", "filter1"), ("fence0", "fence1"), ("ikey0", "ikey1"), ("ikey2", "ikey3")]
POINTERS = {"iptr0": "ikey0", "iptr1": "ikey1", "iptr2": "ikey2", "iptr3": "ikey3"}
SIDES = [
    ("west", ["req_*", "res_*"]),
    ("east", ["axi_*"]),
    ("south", ["ring_*", "core_rst_n", "ring_rst_n", "scan_*", "core_clk"]),
]
MIRRORED = "FN"
UNMIRRORED = "N"


class Check:
    def __init__(self):
        self.failures = 0

    def item(self, passed, text):
        print(("ok    " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1


def expand(text, values):
    for _ in range(8):
        text = re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), m.group(0)), text)
    return text


# settings of a make file, following its includes; PROJECT_DIR is the project's root
def read_config(path, values=None):
    if values is None:
        values = {"PROJECT_DIR": str(Path(__file__).resolve().parent.parent)}
    with open(path) as config:
        for line in config:
            include = re.match(r"^\s*include\s+(\S+)\s*$", line)
            if include:
                target = expand(include.group(1), values)
                if "$(" in target:
                    sys.exit(f"check_floorplan: cannot resolve the include {include.group(1)} in {path}")
                read_config(target, values)
                continue
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*([:?]?)=\s*(.*?)\s*$", line)
            if match and not (match.group(2) == "?" and match.group(1) in values):
                values[match.group(1)] = match.group(3)
    return values


def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        master = pin = site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif words[0] == "SITE" and master is None:
                    site = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == site:
                    site = None
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif master and words[0] == "CLASS" and not masters[master]["class"]:
                    masters[master]["class"] = words[1]
                elif master and words[0] == "SIZE":
                    masters[master]["size"] = (float(words[1]), float(words[3]))
                elif master and words[0] == "PIN":
                    pin = words[1]
                    masters[master]["pins"][pin] = "INPUT"
                elif master and pin and words[0] == "DIRECTION":
                    masters[master]["pins"][pin] = words[1]
                elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
    return masters, sites


def clean(name):
    return name.replace("\\", "")


def sections(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (name, name), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "declared": {}}
    for name in ("COMPONENTS", "PINS", "NETS"):
        count = re.search(r"^\s*%s\s+(\d+)\s*;" % name, text, re.M)
        design["declared"][name] = int(count.group(1)) if count else None
    design["dbu"] = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)", text, re.M):
        design["rows"].append((match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)), int(match.group(6))))
    for statement in sections(text, "COMPONENTS"):
        words = statement.split()
        name, master = clean(words[1]), words[2]
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if place:
            design["components"][name] = (master, place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
        else:
            design["components"][name] = (master, "UNPLACED", 0, 0, "N")
    for statement in sections(text, "PINS"):
        words = statement.split()
        name = clean(words[1])
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        layer = re.search(r"\+\s*LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "net": clean(net.group(1)) if net else None,
        }
    for statement in sections(text, "NETS"):
        head = statement.split("+")[0]
        name = clean(head.split()[1])
        design["nets"][name] = [(clean(a), clean(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return design


def box(design, masters, name):
    master, _, x, y, orient = design["components"][name]
    width, height = masters[master]["size"]
    dbu = design["dbu"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def core_box(design, config):
    margin = round(float(config.get("CORE_MARGIN_UM", "0")) * design["dbu"])
    lx, ly, ux, uy = design["die"]
    return (lx + margin, ly + margin, ux - margin, uy - margin)


def find_macros(design, masters):
    found = {}
    for name, (master, *_rest) in design["components"].items():
        if masters.get(master, {}).get("class") != "BLOCK":
            continue
        for role in [r for pair in PAIRS for r in pair] + list(POINTERS):
            if re.search(r"(^|[./])u_%s([./]|$)" % role, name):
                found.setdefault(role, []).append(name)
    return found


def check_settings(check, config, design):
    low = config.get("MIN_ROUTING_LAYER", "")
    high = config.get("MAX_ROUTING_LAYER", "")
    check.item(low in LAYERS and high in LAYERS and LAYERS.index("M1") <= LAYERS.index(low) <= LAYERS.index(high) <= LAYERS.index("M7"),
               f"signal routing layers {low} to {high} lie within M1 to M7")
    high_pins = [n for n, p in design["pins"].items()
                 if p["use"] == "SIGNAL" and p["layer"] in LAYERS and LAYERS.index(p["layer"]) > LAYERS.index("M7")]
    check.item(not high_pins, f"signal pins on M1 to M7 ({len(high_pins)} above)")


def check_utilization(check, config, design, masters):
    core = core_box(design, config)
    dbu = design["dbu"]
    area = 0.0
    for master, *_rest in design["components"].values():
        width, height = masters[master]["size"]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    utilization = area / core_area
    target = float(config.get("CORE_UTILIZATION_TARGET", "0.54"))
    expected = target - float(config.get("CORE_BUFFER_AREA_UM2", "0")) / core_area
    check.item(abs(utilization - expected) <= 0.01,
               f"utilization at the floorplan {100 * utilization:.1f} % (target {100 * target:.0f} % less the buffer "
               f"allowance, {100 * expected:.1f} %, within 1 point)")
    plain = [n for n, (m, *_r) in design["components"].items() if re.match(r"DFF", m)]
    check.item(not plain, f"every flip-flop is a scan flip-flop at the floorplan ({len(plain)} plain)")


def check_macros(check, config, design, masters, sites):
    dbu = design["dbu"]
    core = core_box(design, config)
    site_width, row_height = [round(v * dbu) for v in sites.get(config.get("PLACE_SITE", "asap7sc7p5t"), (0.054, 0.27))]
    found = find_macros(design, masters)
    roles = [r for pair in PAIRS for r in pair] + list(POINTERS)
    missing = [r for r in roles if len(found.get(r, [])) != 1]
    check.item(not missing, "one macro for each of the twelve banks" + (f" (missing or doubled: {' '.join(missing)})" if missing else ""))
    if missing:
        return
    macro = {r: found[r][0] for r in roles}
    boxes = {r: box(design, masters, macro[r]) for r in roles}
    orient = {r: design["components"][macro[r]][4] for r in roles}

    unplaced = [r for r in roles if design["components"][macro[r]][1] not in ("PLACED", "FIXED", "FIRM")]
    check.item(not unplaced, "macros placed")
    # the height follows the M4 tracks of the macro pins, not the rows, so only x is held to the site grid
    grid_miss = [r for r in roles if (boxes[r][0] - core[0]) % site_width]
    check.item(not grid_miss, "macros on the site grid" + (f" ({' '.join(grid_miss)} off)" if grid_miss else ""))

    row = [r for pair in PAIRS for r in pair]
    order = sorted(row, key=lambda r: boxes[r][0])
    check.item(order == row, "row order from west to east: " + " ".join(order))
    same_y = len({boxes[r][1] for r in row}) == 1
    flush = all(0 <= core[3] - boxes[r][3] < row_height for r in row)
    check.item(same_y and flush, "key, fence and filter macros in one row flush with the north core edge")

    for west, east in PAIRS:
        check.item(orient[west] == MIRRORED and orient[east] == UNMIRRORED,
                   f"{west} mirrored and {east} unmirrored, pins facing the channel ({orient[west]} {orient[east]})")
        channel = (boxes[east][0] - boxes[west][2]) / dbu
        target = float(config.get("MACRO_CHANNEL_UM", "15"))
        check.item(target <= channel < target + 0.1, f"channel between {west} and {east} {channel:.3f} um")

    for pointer, key in POINTERS.items():
        above = boxes[key][1] - boxes[pointer][3]
        if orient[key] == MIRRORED:
            edge = abs(boxes[key][2] - boxes[pointer][2])
        else:
            edge = abs(boxes[key][0] - boxes[pointer][0])
        check.item(orient[pointer] == orient[key] and 0 <= above < row_height and edge < site_width,
                   f"{pointer} under {key}, same orientation, flush with the channel")

    east_gap = (core[2] - max(boxes[r][2] for r in row)) / dbu
    margin = float(config.get("MACRO_EAST_MARGIN_UM", "15"))
    check.item(east_gap >= margin, f"macro row ends {east_gap:.3f} um short of the east core edge (at least {margin:g})")

    halo_x = round(float(config.get("MACRO_ROWS_HALO_X", "0")) * dbu)
    halo_y = round(float(config.get("MACRO_ROWS_HALO_Y", "0")) * dbu)
    intruders = 0
    keep_outs = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in boxes.values()]
    for name, (master, status, *_rest) in design["components"].items():
        if masters[master]["class"] == "BLOCK" or status == "UNPLACED":
            continue
        cell = box(design, masters, name)
        if any(cell[0] < k[2] and cell[2] > k[0] and cell[1] < k[3] and cell[3] > k[1] for k in keep_outs):
            intruders += 1
    check.item(intruders == 0, f"macro keep-outs of {halo_x / dbu:g} x {halo_y / dbu:g} um hold no cell ({intruders} inside)")


def check_pins(check, design):
    dbu = design["dbu"]
    lx, ly, ux, uy = design["die"]
    tolerance = dbu

    def side(at):
        x, y = at
        if x - lx <= tolerance:
            return "west"
        if ux - x <= tolerance:
            return "east"
        if y - ly <= tolerance:
            return "south"
        if uy - y <= tolerance:
            return "north"
        return "inside"

    signal_pins = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    unplaced = [n for n, p in signal_pins.items() if p["at"] is None]
    check.item(not unplaced, f"every signal pin placed ({len(unplaced)} not)")
    for edge, patterns in SIDES:
        names = [n for n in signal_pins if any(re.fullmatch(p.replace("*", ".*"), re.sub(r"\[\d+\]$", "", n)) for p in patterns)]
        wrong = [n for n in names if signal_pins[n]["at"] is None or side(signal_pins[n]["at"]) != edge]
        check.item(names and not wrong, f"{len(names)} pins of {' '.join(patterns)} on the {edge} edge" + (f" ({len(wrong)} not, such as {wrong[0]})" if wrong else ""))
    south = sorted((p["at"][0], n) for n, p in signal_pins.items() if p["at"] and side(p["at"]) == "south")
    check.item(bool(south) and south[0][1] == "core_clk", "core_clk first on the south edge from the west" + (f" (first is {south[0][1]})" if south else ""))


def check_chains(check, config, design, masters):
    nets = design["nets"]
    pins_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pins_of.setdefault(inst, {})[pin] = net
    master_of = {n: c[0] for n, c in design["components"].items()}
    port_net = {n: p["net"] for n, p in design["pins"].items()}

    def direction(inst, pin):
        return masters.get(master_of.get(inst, ""), {}).get("pins", {}).get(pin, "INPUT")

    def inputs(inst):
        return [p for p in pins_of.get(inst, {}) if direction(inst, p) == "INPUT"]

    def output(inst):
        outs = [p for p in pins_of.get(inst, {}) if direction(inst, p) == "OUTPUT"]
        return outs[0] if len(outs) == 1 else None

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                return ("port", pin)
            if direction(inst, pin) == "OUTPUT":
                return ("cell", inst)
        return (None, None)

    def is_repeater(inst):
        return re.match(r"(CK)?(BUF|INV|HB)", master_of.get(inst, "")) and len(inputs(inst)) == 1

    def clock_root(net):
        for _ in range(32):
            kind, source = driver(net)
            if kind == "port" or kind is None:
                return source
            if master_of[source].startswith("ICG"):
                net = pins_of[source].get("CLK")
            elif len(inputs(source)) == 1:
                net = pins_of[source][inputs(source)[0]]
            else:
                return None
        return None

    def data_source(net):
        for _ in range(8):
            kind, source = driver(net)
            if kind != "cell":
                return kind, source
            if master_of[source].startswith(("SDF", "DFF")):
                return "flop", source
            if not is_repeater(source):
                return "logic", source
            net = pins_of[source][inputs(source)[0]]
        return "logic", None

    def reach(net):
        loads, ports, seen, todo = [], [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    ports.append(pin)
                elif pin == "SI" and master_of.get(inst, "").startswith("SDF"):
                    loads.append(inst)
                elif is_repeater(inst) and direction(inst, pin) == "INPUT" and output(inst):
                    todo.append(pins_of[inst][output(inst)])
        return loads, ports

    flops = [n for n, m in master_of.items() if m.startswith("SDF")]
    domain = {f: clock_root(pins_of.get(f, {}).get("CLK")) for f in flops}
    first_stage = set()
    for flop in flops:
        kind, source = data_source(pins_of.get(flop, {}).get("D"))
        if kind == "flop" and domain.get(source) != domain[flop]:
            first_stage.add(flop)
        elif kind == "port" and source.endswith("rst_n"):
            first_stage.add(flop)

    core_chains = int(config.get("SCAN_CHAINS_CORE", "15"))
    chains = []
    for index in range(core_chains + 1):
        chain, net, problem = [], port_net.get(f"scan_in[{index}]"), None
        while problem is None:
            loads, ports = reach(net)
            if len(loads) > 1:
                problem = f"forks into {len(loads)} scan inputs"
            elif len(loads) == 1:
                if loads[0] in chain or len(chain) > len(flops):
                    problem = "loops"
                    break
                chain.append(loads[0])
                net = pins_of[loads[0]].get("QN")
            elif f"scan_out[{index}]" in ports:
                break
            else:
                problem = "ends before scan_out"
        chains.append(chain)
        check.item(problem is None and chain, f"chain {index} runs from scan_in[{index}] to scan_out[{index}] through {len(chain)} flip-flops" + (f" ({problem})" if problem else ""))

    stitched = [f for chain in chains for f in chain]
    check.item(len(stitched) == len(set(stitched)) == len(flops), f"every scan flip-flop in exactly one chain ({len(set(stitched))} of {len(flops)})")
    for index, chain in enumerate(chains):
        wanted = "core_clk" if index < core_chains else "ring_clk"
        others = [f for f in chain if domain[f] != wanted]
        check.item(not others, f"chain {index} on {wanted} alone" + (f" ({len(others)} others, such as {others[0]})" if others else ""))
        if chain:
            check.item(chain[-1] not in first_stage, f"chain {index} ends on {chain[-1]}, no synchronizer first stage")
    lengths = [len(c) for c in chains[:core_chains]]
    check.item(lengths and max(lengths) - min(lengths) <= 1, f"core chains balanced, {min(lengths or [0])} to {max(lengths or [0])} long")


def check_clock_cells(check, design, masters, clock_cells, clock_ports):
    nets = design["nets"]
    parsed = {"COMPONENTS": len(design["components"]), "PINS": len(design["pins"]), "NETS": len(nets)}
    for section, count in parsed.items():
        declared = design["declared"][section]
        check.item(declared is not None and declared == count,
                   f"final {section} read in full ({count} of {declared if declared is not None else 'no'} declared)")
    master_of = {n: c[0] for n, c in design["components"].items()}
    pins_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pins_of.setdefault(inst, {})[pin] = net

    def pins(inst, direction):
        declared = masters[master_of[inst]]["pins"]
        return [net for pin, net in pins_of.get(inst, {}).items() if declared.get(pin) == direction]

    def is_repeater(master):
        declared = list(masters[master]["pins"].values())
        return re.match(r"(CK)?(BUF|INV|HB)", master) and declared.count("INPUT") == 1 and declared.count("OUTPUT") == 1

    # clock nets, reached from the clock ports through buffers, inverters and the CLK to GCLK arc of clock gates
    todo = []
    for port in clock_ports:
        net = design["pins"].get(port, {}).get("net")
        check.item(net in nets, f"clock port {port} drives a net of the final netlist")
        todo.append(net)
    clock = set()
    while todo:
        net = todo.pop()
        if net is None or net in clock:
            continue
        clock.add(net)
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                continue
            master = master_of[inst]
            if master.startswith("ICG") and pin == "CLK":
                todo.append(pins_of[inst].get("GCLK"))
            elif is_repeater(master) and masters[master]["pins"].get(pin) == "INPUT":
                todo.extend(pins(inst, "OUTPUT"))

    reserved = sorted(inst for inst, master in master_of.items()
                      if any(fnmatch.fnmatchcase(master, pattern) for pattern in clock_cells))
    on_data = []
    for inst in reserved:
        outputs, inputs = pins(inst, "OUTPUT"), pins(inst, "INPUT")
        if not outputs or not inputs or any(net not in clock for net in outputs + inputs):
            on_data.append(inst)
    masters_on_data = {}
    for inst in on_data:
        masters_on_data[master_of[inst]] = masters_on_data.get(master_of[inst], 0) + 1
    summary = ", ".join(f"{count} {master}" for master, count in sorted(masters_on_data.items()))
    check.item(not on_data, f"{len(reserved)} clock-only cells on {len(clock)} clock nets, {len(on_data)} on data nets"
               + (f" ({summary})" if on_data else ""))
    for inst in on_data:
        outputs = " ".join(pins(inst, "OUTPUT")) or "nothing"
        print(f"      {inst} {master_of[inst]} drives {outputs}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", help="DEF after the floorplan")
    parser.add_argument("--placed", help="DEF after placement")
    parser.add_argument("--config", help="flow settings")
    parser.add_argument("--final", help="DEF of the final database, for the clock-only cell rule")
    parser.add_argument("--cells", default=str(ROOT / "tech" / "cells.mk"), help="cell lists of the technology set-up")
    parser.add_argument("--clock-ports", nargs="+", default=["core_clk", "ring_clk"])
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    placement = [args.floorplan, args.placed, args.config]
    if any(placement) and not all(placement):
        parser.error("--floorplan, --placed and --config go together")
    if not any(placement) and not args.final:
        parser.error("nothing to check: give --floorplan, --placed and --config, or --final")

    designs = {}
    try:
        masters, sites = read_lefs(args.lef)
        if all(placement):
            config = read_config(args.config)
            designs["floorplan"] = read_def(args.floorplan)
            designs["placed"] = read_def(args.placed)
        if args.final:
            clock_cells = read_config(args.cells).get("CLOCK_CELLS", "").split()
            designs["final"] = read_def(args.final)
    except OSError as error:
        print(f"FAIL  cannot read {error.filename}: {error.strerror}")
        return 1
    if args.final and not clock_cells:
        print(f"FAIL  no CLOCK_CELLS in {args.cells}")
        return 1
    unknown = sorted({c[0] for d in designs.values() for c in d["components"].values() if c[0] not in masters})
    if unknown:
        print("FAIL  masters without LEF: " + " ".join(unknown[:5]))
        return 1

    check = Check()
    if all(placement):
        placed = designs["placed"]
        check_settings(check, config, placed)
        check_utilization(check, config, designs["floorplan"], masters)
        check_macros(check, config, placed, masters, sites)
        check_pins(check, placed)
        check_chains(check, config, placed, masters)
    if args.final:
        check_clock_cells(check, designs["final"], masters, clock_cells, args.clock_ports)
    print(f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# check_eco.py : eco layout against the routed base
# ============================================================================
import argparse
import re
import sys
from collections import defaultdict

FILL = re.compile(r"^FILLER")
FLOP = re.compile(r"^(SDF|DFF)")
PATCH_CELL = re.compile(r"^eco_cell_")


# ---- readers -----------------------------------------------------------------
def read_def(path):
    """Components {name: (master, x, y, orient)}, pins {name: [(layer, rect)]},
    the die box and the units, from a DEF."""
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x), int(y), orient)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";")[:-1]:
        name = re.search(r"-\s+(\S+)", entry).group(1).replace("\\", "")
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        x0, y0, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        shapes = []
        for layer, ax, ay, bx, by in re.findall(
                r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            corners = [turn(int(ax), int(ay), orient), turn(int(bx), int(by), orient)]
            xs = [x0 + corner[0] for corner in corners]
            ys = [y0 + corner[1] for corner in corners]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        pins.setdefault(name, []).extend(shapes)
    return components, pins, die, units


def turn(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def read_lef(path, units):
    """Pins {name: [(layer, rect)]} in DEF units, the size and the supply pins."""
    with open(path) as stream:
        text = stream.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M).groups()
    pins, supplies = {}, set()
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if re.search(r"USE\s+(POWER|GROUND)", body):
            supplies.add(name)
        shapes, layer = [], None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                values = [round(float(value) * units) for value in words[1:5]]
                shapes.append((layer, tuple(values)))
        pins[name.replace("\\", "")] = shapes
    return pins, tuple(round(float(value) * units) for value in size), supplies


def read_netlist(path):
    """Instances {name: (master, {pin: net})} and ports {name: net} of a flat netlist."""
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin] = net.strip().lstrip("\\")
        instances[name.strip().lstrip("\\")] = (master, pins)
    return instances


# ---- checks ------------------------------------------------------------------
results = []


def verdict(check, passed, text):
    results.append((check, passed))
    label = {True: "pass", False: "FAIL", None: "note"}[passed]
    print(f"{check:<8} {label:<5} {text}")


def check_moved(base, eco, limit):
    moved, resized = [], []
    for name, (master, x, y, orient) in base.items():
        if FILL.match(master) or name not in eco:
            continue
        if eco[name][1:] != (x, y, orient):
            moved.append(name)
        if eco[name][0] != master:
            resized.append(name)
    removed = [name for name, entry in base.items() if not FILL.match(entry[0]) and name not in eco]
    verdict("moved", len(moved) <= limit,
            f"{len(moved)} base cells moved (limit {limit}), {len(resized)} resized, {len(removed)} removed"
            + (f", such as {', '.join(sorted(moved)[:5])}" if moved else ""))


def check_added(base, eco, flops, gates):
    added = {name: entry[0] for name, entry in eco.items() if name not in base and not FILL.match(entry[0])}
    new_flops = sorted(name for name, master in added.items() if FLOP.match(master))
    removed = [name for name, entry in base.items() if FLOP.match(entry[0]) and name not in eco]
    patch = [name for name, master in added.items() if PATCH_CELL.match(name) and not FLOP.match(master)]
    other = len(added) - len(new_flops) - len(patch)
    verdict("flops", len(new_flops) == flops,
            f"{len(new_flops)} flip-flops added, {flops} expected" + (f": {', '.join(new_flops)}" if new_flops else "")
            + f"; {len(removed)} removed")
    low, high = gates
    verdict("gates", None,
            f"{len(patch)} patch gates ({low} to {high} expected{'' if low <= len(patch) <= high else ', outside'}), "
            f"{other} cells added by repair")


def extent(shapes):
    boxes = defaultdict(list)
    for layer, rect in shapes:
        boxes[layer].append(rect)
    return {layer: (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
            for layer, rects in boxes.items()}


def check_pins(eco_pins, die, lef, units):
    lef_pins, size, supplies = read_lef(lef, units)
    faults = []
    if (die[2] - die[0], die[3] - die[1]) != size:
        faults.append(f"outline {die} against the abstract's size {size}")
    for name in sorted(set(lef_pins) | set(eco_pins)):
        if name not in eco_pins or name not in lef_pins:
            faults.append(f"{name} only in the {'abstract' if name in lef_pins else 'layout'}")
            continue
        if name in supplies:
            # The abstract cuts supply straps into pieces: each layer's extent is compared
            if extent(eco_pins[name]) != extent(lef_pins[name]):
                faults.append(f"{name} covers other extents")
        elif sorted(eco_pins[name]) != sorted(lef_pins[name]):
            faults.append(f"{name}: {sorted(eco_pins[name])[:2]} against {sorted(lef_pins[name])[:2]}")
    verdict("pins", not faults, f"{len(lef_pins)} pins of the abstract, {len(faults)} differ"
            + (": " + "; ".join(faults[:5]) if faults else ""))


def check_chains(netlist, limit):
    instances = read_netlist(netlist)
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    scan_flops = {name for name, (master, _) in instances.items() if master.startswith("SDF")}
    chains, seen, faults = [], set(), []
    index = 0
    while f"scan_in[{index}]" in loads:
        members, stack, ended = [], [f"scan_in[{index}]"], False
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if net == f"scan_out[{index}]":
                ended = True
            for name, pin in loads.get(net, []):
                master = instances[name][0]
                if master.startswith("SDF") and pin == "SI":
                    members.append(name)
                    stack.append(instances[name][1].get("QN"))
                elif master.startswith(("BUF", "HB", "INV")) and pin == "A":
                    stack.append(instances[name][1].get("Y"))
        if not ended:
            faults.append(f"chain {index} does not reach scan_out[{index}]")
        if len(members) > limit:
            faults.append(f"chain {index} holds {len(members)} flip-flops")
        seen.update(members)
        chains.append(len(members))
        index += 1
    if not chains:
        faults.append("no chain from scan_in[0]")
    outside = len(scan_flops - seen)
    if outside:
        faults.append(f"{outside} scan flip-flops on no chain")
    verdict("chains", not faults, f"{len(chains)} chains of {', '.join(str(n) for n in chains)} flip-flops "
            f"(limit {limit})" + (": " + "; ".join(faults) if faults else ""))


def main():
    parser = argparse.ArgumentParser(description="Eco layout against the routed base")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True, help="the base's abstract")
    parser.add_argument("--flops", type=int, required=True)
    parser.add_argument("--moved-limit", type=int, required=True)
    parser.add_argument("--gates", type=int, nargs=2, required=True)
    parser.add_argument("--chain-limit", type=int, required=True)
    arguments = parser.parse_args()

    base, _, _, _ = read_def(arguments.base_def)
    eco, eco_pins, die, units = read_def(arguments.def_file)
    check_moved(base, eco, arguments.moved_limit)
    check_added(base, eco, arguments.flops, arguments.gates)
    check_pins(eco_pins, die, arguments.lef, units)
    check_chains(arguments.netlist, arguments.chain_limit)
    failed = [check for check, passed in results if passed is False]
    print(f"eco-check: {len(failed)} of {sum(1 for _, passed in results if passed is not None)} checks failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, AttributeError, ValueError, KeyError) as error:
        print(f"eco-check: cannot run: {error}")
        sys.exit(1)

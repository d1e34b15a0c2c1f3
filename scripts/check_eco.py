#!/usr/bin/env python3
# ============================================================================
# check_eco.py : eco layout against the routed base
# ============================================================================
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_map import KINDS, OUTPUT_PINS, SPARE, input_nets, is_spare, pin_nets, read_layout  # noqa: E402

FILL = re.compile(r"^FILLER")
FLOP = re.compile(r"^(SDF|DFF)")
PATCH_CELL = re.compile(r"^eco_cell_")

# Registers of the patch as the requirements estimate them
FLOP_ESTIMATE = 3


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


# ---- metal-only eco ----------------------------------------------------------
def read_spare_map(path):
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [column for column in ("name", "kind", "master", "tie_nets") if column not in header]
        if missing:
            raise ValueError(f"{path}: no column {', '.join(missing)}")
        spares = {}
        for number, line in enumerate(stream, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                raise ValueError(f"{path}:{number}: {len(words)} columns, {len(header)} in the header")
            row = dict(zip(header, words))
            match = SPARE.match(row["name"])
            if not match or KINDS[match.group(2)] != row["kind"]:
                raise ValueError(f"{path}:{number}: {row['name']} is no spare {row['kind']}")
            spares[row["name"]] = row
    if not spares:
        raise ValueError(f"{path} lists no spare cell")
    return spares


def check_base(base, eco):
    kept = [name for name in base if name in eco]
    found = {"added":   sorted(set(eco) - set(base)),
             "removed": sorted(set(base) - set(eco)),
             "moved":   sorted(name for name in kept if eco[name][1:] != base[name][1:]),
             "resized": sorted(name for name in kept if eco[name][0] != base[name][0])}
    verdict("base", not any(found.values()),
            f"{len(base)} base cells with fill, " + ", ".join(f"{len(names)} {label}" for label, names in found.items())
            + "".join(f"; {label} {', '.join(names[:3])}" for label, names in found.items() if names))


def loads(nets, net, own):
    return set(nets.get(net, ())) - {own}


def spare_usage(spares, base_nets, eco_nets):
    """Per spare gate and flip-flop: the inputs that left their base nets,
    those left open, and the loads that its output gained."""
    base_pins, eco_pins = pin_nets(base_nets), pin_nets(eco_nets)
    usage = {}
    for name, row in spares.items():
        if row["kind"] == "tie":
            continue
        before, after = base_pins.get(name, {}), eco_pins.get(name, {})
        pins = set(before) | set(after)
        inputs = ["D"] if row["kind"] == "flop" else sorted(pin for pin in pins if pin not in OUTPUT_PINS)
        left = [pin for pin in inputs if after.get(pin) != before.get(pin)]
        gained = set()
        for pin in pins & OUTPUT_PINS:
            gained |= loads(eco_nets, after.get(pin), (name, pin)) - loads(base_nets, before.get(pin), (name, pin))
        usage[name] = {"left": left, "open": [pin for pin in left if pin not in after], "gained": gained}
    return usage


def check_spares(spares, base, base_nets, usage, gates):
    base_pins = pin_nets(base_nets)
    faults = [f"{name} is not in the map" for name in sorted(name for name in base if is_spare(name))
              if name not in spares]
    for name, row in sorted(spares.items()):
        if name not in base:
            faults.append(f"{name} is not in the base")
            continue
        if base[name][0] != row["master"]:
            faults.append(f"{name} is {base[name][0]} in the base, {row['master']} in the map")
        ties = ",".join(input_nets(row["kind"], base_pins.get(name, {}))) or "-"
        if ties != row["tie_nets"]:
            faults.append(f"{name} is tied to {ties} in the base, to {row['tie_nets']} in the map")
        if row["kind"] == "gate":
            for pin in set(base_pins.get(name, {})) & OUTPUT_PINS:
                if loads(base_nets, base_pins[name][pin], (name, pin)):
                    faults.append(f"{name} drives {base_pins[name][pin]} in the base")

    used = [name for name, entry in usage.items() if entry["left"]]
    masters = Counter(spares[name]["master"] for name in used if spares[name]["kind"] == "gate")
    flops = [name for name in used if spares[name]["kind"] == "flop"]
    total = Counter(row["kind"] for row in spares.values())
    count, (low, high) = sum(masters.values()), gates
    opened = [f"{name}/{pin}" for name, entry in sorted(usage.items()) for pin in entry["open"]]
    verdict("spares", False if faults else None,
            f"{count} of {total['gate']} spare gates used ({low} to {high} expected"
            f"{'' if low <= count <= high else ', outside'})"
            + (": " + ", ".join(f"{master} {number}" for master, number in sorted(masters.items())) if masters else "")
            + f"; {len(flops)} of {total['flop']} spare flip-flops used ({FLOP_ESTIMATE} estimated)"
            + (f"; inputs left open: {', '.join(opened)}" if opened else "")
            + (f"; the map does not fit the base: {'; '.join(faults[:5])}" if faults else ""))


def check_spare_flops(spares, usage, new_registers):
    used = sorted(name for name, entry in usage.items() if entry["left"] and spares[name]["kind"] == "flop")
    verdict("flops", len(used) == new_registers,
            f"{len(used)} spare flip-flops used, {new_registers} new registers in the patch"
            + (f": {', '.join(used)}" if used else ""))


def check_wiring(usage):
    used = [name for name, entry in usage.items() if entry["left"]]
    constant = sorted(name for name, entry in usage.items() if entry["gained"] and not entry["left"])
    half = sorted(name for name, entry in usage.items() if entry["left"] and not entry["gained"])
    verdict("wiring", not constant and not half,
            f"{len(used)} spares wired in, {len(constant)} drive logic with tied inputs, "
            f"{len(half)} left their ties and drive nothing"
            + (f"; tied: {', '.join(constant[:5])}" if constant else "")
            + (f"; driving nothing: {', '.join(half[:5])}" if half else ""))


def check_leaves(spares, usage, base_nets, eco_nets):
    base_pins, eco_pins = pin_nets(base_nets), pin_nets(eco_nets)
    used = sorted(name for name, entry in usage.items() if entry["left"] and spares[name]["kind"] == "flop")
    faults = []
    for name in used:
        for pin in ("CLK", "SI"):
            before, after = base_pins.get(name, {}).get(pin), eco_pins.get(name, {}).get(pin)
            if before is None or after != before:
                faults.append(f"{name}/{pin} on {after or 'no net'}, on {before or 'no net'} in the base")
    verdict("leaves", not faults,
            f"{len(used)} spare flip-flops used, {len(faults)} pins off their base clock leaf or chain link"
            + (": " + "; ".join(faults[:5]) if faults else ""))


def main():
    parser = argparse.ArgumentParser(description="Eco layout against the routed base")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True, help="the base's abstract")
    parser.add_argument("--flops", type=int, help="flip-flops that the patch adds")
    parser.add_argument("--moved-limit", type=int)
    parser.add_argument("--gates", type=int, nargs=2, required=True)
    parser.add_argument("--chain-limit", type=int, required=True)
    parser.add_argument("--metal-only", action="store_true", help="the patch is wired onto the base's spare cells")
    parser.add_argument("--spare-map", help="the base's spare map")
    parser.add_argument("--new-registers", type=int, help="registers that the patched RTL adds to the base")
    arguments = parser.parse_args()
    needed = ("spare_map", "new_registers") if arguments.metal_only else ("flops", "moved_limit")
    missing = ["--" + name.replace("_", "-") for name in needed if getattr(arguments, name) is None]
    if missing:
        parser.error(f"{' and '.join(missing)} required" + (" with --metal-only" if arguments.metal_only else ""))

    eco, eco_pins, die, units = read_def(arguments.def_file)
    if arguments.metal_only:
        spares = read_spare_map(arguments.spare_map)
        _, base_cells, base_nets = read_layout(arguments.base_def, is_spare)
        _, eco_cells, eco_nets = read_layout(arguments.def_file, is_spare)
        usage = spare_usage(spares, base_nets, eco_nets)
        check_base(base_cells, eco_cells)
        check_spares(spares, base_cells, base_nets, usage, arguments.gates)
        check_spare_flops(spares, usage, arguments.new_registers)
        check_wiring(usage)
        check_leaves(spares, usage, base_nets, eco_nets)
    else:
        base, _, _, _ = read_def(arguments.base_def)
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
    except (OSError, AttributeError, ValueError, KeyError, IndexError) as error:
        print(f"eco-check: cannot run: {error}")
        sys.exit(1)

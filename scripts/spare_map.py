#!/usr/bin/env python3
# ============================================================================
# spare_map.py : spare cells of a layout and their nearest units
# ============================================================================
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

# ---- names -------------------------------------------------------------------
SPARE       = re.compile(r"^spare_([a-z][a-z0-9]*)_([gft])(\d+)$")
TIE_NET     = re.compile(r"^spare_[a-z][a-z0-9]*_tie\d+$")
KINDS       = {"g": "gate", "f": "flop", "t": "tie"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "SN", "CON", "H", "L"}
STD_CELL    = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL    = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Cells that the flow inserts carry no RTL unit, so they are never taken as
# the nearest unit: a leading underscore (synthesis), a flow prefix followed
# by a digit (hold12, rebuffer3, clkgate_enable5), or a flow prefix followed
# by an underscore (clkbuf_leaf_, clone_, TAP_, PHY_EDGE_). Note that an RTL
# register named like input1_q is skipped as well.
GENERATED = re.compile(
    r"^(_"
    r"|(hold|place|rebuffer|split|wire|input|output|fanout|remap|repair\w*|load_slew|max_length|max_cap"
    r"|clkgate_enable|clkload|shift_clock_delay|ingress_repeater_)\d"
    r"|(clkbuf|clone|TAP|PHY|FILLER|ANTENNA|spare)_)")

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
BUCKET_UM = 10.0


# ---- DEF ---------------------------------------------------------------------
def clean(name):
    return name.replace("\\", "")


def is_spare(name):
    return SPARE.match(name) is not None


def read_layout(path, keep):
    """Units, components {name: (master, x, y, orient)} and the connections
    {net: [(instance, pin)]} of the nets that touch an instance for which
    keep(name) holds. Unplaced components have no place (None)."""
    units, components, nets = None, {}, {}
    declared, read = {}, Counter()
    section, entry = None, ""
    net, connections, reading = None, None, False

    def close_net():
        if net is not None and any(keep(instance) for instance, _ in connections):
            nets[net] = connections

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith(("COMPONENTS ", "NETS ")):
                    section = text.split()[0]
                    declared[section] = int(text.split()[1])
                continue

            if text == f"END {section}":
                if section == "NETS":
                    close_net()
                section = None
                continue

            if section == "COMPONENTS":
                entry = f"{entry} {text}" if entry else text
                if not entry.endswith(";"):
                    continue
                match = COMPONENT.match(entry)
                if not match:
                    raise ValueError(f"{path}:{number}: unreadable component: {entry[:80]}")
                name, master, rest = match.groups()
                place = PLACEMENT.search(rest)
                where = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else (None, None, None)
                components[clean(name)] = (master, *where)
                read[section] += 1
                entry = ""
                continue

            # Connections come before the first '+' of an entry; the routing
            # after it is skipped.
            if text.startswith("- "):
                close_net()
                words = text.split()
                net, connections, reading = clean(words[1]), [], True
                read[section] += 1
                words = words[2:]
            elif reading:
                words = text.split()
            else:
                continue
            index = 0
            while index < len(words):
                word = words[index]
                if word in ("+", ";"):
                    reading = False
                    break
                if word != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                    raise ValueError(f"{path}:{number}: unreadable connection of net {net}: {text[:80]}")
                connections.append((clean(words[index + 1]), words[index + 2]))
                index += 4

    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise ValueError(f"{path}: no {name} section")
        if read[name] != declared[name]:
            raise ValueError(f"{path}: {read[name]} entries of {name} read, {declared[name]} declared")
    if units is None:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    return units, components, nets


def pin_nets(nets):
    """{instance: {pin: net}} of the nets read."""
    pins = defaultdict(dict)
    for net, connections in nets.items():
        for instance, pin in connections:
            pins[instance][pin] = net
    return pins


def input_nets(kind, pins):
    """The nets that hold a spare's inputs tied, or a tie cell's output."""
    if kind == "flop":
        chosen = [net for pin, net in pins.items() if pin == "D"]
    elif kind == "tie":
        chosen = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
    else:
        chosen = [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
    return sorted(set(chosen))


# ---- LEF ---------------------------------------------------------------------
def read_sizes(paths, units):
    sizes, macro = {}, None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (round(float(words[1]) * units), round(float(words[3]) * units))
                    macro = None
    if not sizes:
        raise ValueError(f"no cell size in {', '.join(paths)}")
    return sizes


def point(cell, sizes):
    """The cell's centre in DEF units, or its origin without sizes."""
    master, x, y, orient = cell
    if sizes is None:
        return x, y
    if master not in sizes:
        raise ValueError(f"no size of {master} in the LEF files")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


# ---- nearest unit ------------------------------------------------------------
def unit_of(name):
    head = re.split(r"[./]", name, maxsplit=1)[0].split("$", 1)[0]
    return re.sub(r"\[[^\]]*\]$", "", head)


def unit_cells(components):
    for name, cell in components.items():
        master, x = cell[0], cell[1]
        if x is None or not STD_CELL.search(master) or PHYSICAL.match(master) or GENERATED.match(name):
            continue
        yield name, cell


class Grid:
    def __init__(self, points, size):
        self.size = size
        self.buckets = defaultdict(list)
        for name, (x, y) in points:
            self.buckets[(int(x // size), int(y // size))].append((x, y, name))
        keys = list(self.buckets) or [(0, 0)]
        self.columns = (min(i for i, _ in keys), max(i for i, _ in keys))
        self.rows = (min(j for _, j in keys), max(j for _, j in keys))

    def nearest(self, x, y):
        column, row = int(x // self.size), int(y // self.size)
        reach = max(column - self.columns[0], self.columns[1] - column, row - self.rows[0], self.rows[1] - row)
        best = None
        for ring in range(max(reach, 0) + 1):
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for cx, cy, name in self.buckets.get((i, j), ()):
                        candidate = (math.hypot(cx - x, cy - y), name)
                        if best is None or candidate < best:
                            best = candidate
            # Cells of the next ring lie at least ring buckets away.
            if best is not None and best[0] <= ring * self.size:
                break
        return best


# ---- map ---------------------------------------------------------------------
def spare_rows(components, nets, sizes, units):
    spares = {name: cell for name, cell in components.items() if is_spare(name)}
    points = [(name, point(cell, sizes)) for name, cell in unit_cells(components)]
    grid = Grid(points, BUCKET_UM * units)
    pins = pin_nets(nets)
    rows, warnings = [], []
    for name in sorted(spares, key=spare_order):
        master, x, y, orient = spares[name]
        kind = KINDS[SPARE.match(name).group(2)]
        if x is None:
            warnings.append(f"{name} is not placed")
            rows.append((name, kind, master, "-", "-", "-", "-", "-", ",".join(input_nets(kind, pins[name])) or "-"))
            continue
        cx, cy = point(spares[name], sizes)
        found = grid.nearest(cx, cy)
        unit, distance = (unit_of(found[1]), f"{found[0] / units:.3f}") if found else ("-", "-")
        ties = input_nets(kind, pins[name])
        for net in ties:
            if not TIE_NET.match(net):
                warnings.append(f"{name} has an input on {net}, which is no spare tie net")
        if not ties:
            warnings.append(f"{name} has no tied input")
        if kind == "gate":
            for pin, net in pins[name].items():
                if pin in OUTPUT_PINS and len(nets[net]) > 1:
                    warnings.append(f"{name} drives {net}")
        rows.append((name, kind, master, f"{cx / units:.3f}", f"{cy / units:.3f}", orient, unit, distance,
                     ",".join(ties) or "-"))
    return rows, warnings


def spare_order(name):
    pool, kind, index = SPARE.match(name).groups()
    return pool, "gft".index(kind), int(index)


def summary(rows, source, warnings):
    lines = [f"spare map of {source}: {len(rows)} spares in {len({row[0].split('_')[1] for row in rows})} pools"]
    counts = Counter((row[0].split("_")[1], row[1], row[2]) for row in rows)
    lines.append(f"{'pool':<10} {'kind':<5} {'master':<26} {'cells':>5}")
    for (pool, kind, master), count in sorted(counts.items()):
        lines.append(f"{pool:<10} {kind:<5} {master:<26} {count:>5}")

    units = defaultdict(Counter)
    for row in rows:
        if row[1] != "tie":
            units[row[0].split("_")[1]][row[6]] += 1
    lines.append("")
    lines.append(f"{'pool':<10} nearest units of the gates and flip-flops")
    for pool, found in sorted(units.items()):
        lines.append(f"{pool:<10} " + ", ".join(f"{unit} {count}" for unit, count in found.most_common()))
    for warning in warnings:
        lines.append(f"warning: {warning}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a layout and their nearest units")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for centres; origins without")
    parser.add_argument("--out", required=True, help="the map, tab-separated")
    parser.add_argument("--allow-empty", action="store_true", help="a layout without spares is no fault")
    arguments = parser.parse_args()

    units, components, nets = read_layout(arguments.def_file, is_spare)
    sizes = read_sizes(arguments.lef, units) if arguments.lef else None
    rows, warnings = spare_rows(components, nets, sizes, units)
    if not rows and not arguments.allow_empty:
        print(f"spare-map: {arguments.def_file} holds no spare cell (spare_<pool>_g|f|t<k>)")
        return 1

    place = "centre" if sizes else "origin"
    header = ("name", "kind", "master", f"x_{place}_um", f"y_{place}_um", "orient", "unit", "unit_distance_um",
              "tie_nets")
    with open(arguments.out, "w") as stream:
        for row in [header, *rows]:
            stream.write("\t".join(row) + "\n")
    print(summary(rows, arguments.def_file, warnings))
    print(f"spare-map: {len(rows)} spares written to {arguments.out}, places are cell {place}s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"spare-map: cannot run: {error}")
        sys.exit(1)

#!/usr/bin/env python3
# ============================================================================
# check_layout.py : layout figures against the physical targets
# ============================================================================
# Each check exits 1 on a miss, or on a file that is missing or cannot be
# read. Seen to fail (make checks-selftest): utilization on a bank core of
# twice the width, channels on u_bank1 moved 1 um east, slvt on a bank whose
# cells are all SLVT, overflow on a top report with overflow in a channel and
# on partitions routed with 85% of M2 to M5 taken away, and ir-split on a top
# drop of 1.7% on VDD and on a missing probe run.

import argparse
import fnmatch
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

# ---- targets ---------------------------------------------------------------
# Utilization is rounded to a whole percent before it is compared, since the
# specification gives no tolerance and one outline step of 0.432 um moves a
# bank's figure by almost half a point.
UTILIZATION      = {"rsq_bank": 54, "rsq_probe": 52}
CHANNEL_MAX_UM   = 12.0
ASPECT_RATIO     = 2.0
ASPECT_TOLERANCE = 0.001
SLVT_MAX_PCT     = 25.0
RAIL_BUDGET_PCT  = 2.0
RAILS            = ("VDD", "VSS")

# Fill is left out of utilization. Fill, taps and decaps are left out of the
# Vt count, because they carry no logic and the fill takes every flavor.
FILL_CELLS = ("FILLER*",)
PHYSICAL_CELLS = ("FILLER*", "TAPCELL*", "DECAP*")


class CheckError(Exception):
    """A file that is missing or cannot be read"""


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# ---- LEF -------------------------------------------------------------------
def read_lefs(paths):
    """Size (um) and class of each macro and site in the LEF files"""
    masters = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text, re.S | re.M):
            statement, name, body = match.groups()
            size = re.search(r"\bSIZE\s+([-0-9.]+)\s+BY\s+([-0-9.]+)", body)
            kind = re.search(r"\bCLASS\s+(\w+)", body)
            if not size:
                raise CheckError(f"{path}: {name} has no SIZE")
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": "SITE" if statement == "SITE" else kind.group(1) if kind else "CORE",
            }
    if not masters:
        raise CheckError("no LEF macros read")
    return masters


# ---- DEF -------------------------------------------------------------------
def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no {name} section")
    return match.group(1)


def read_def(path, masters):
    """Die, rows and placed components of a DEF, in um"""
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not units or not die or not design:
        raise CheckError(f"{path}: no DESIGN, UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    layout = {
        "path": path,
        "design": design.group(1),
        "die": [int(value) / scale for value in die.groups()],
        "rows": [],
        "components": [],
    }

    for match in re.finditer(
        r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;",
        text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        if site not in masters:
            raise CheckError(f"{path}: site {site} is not in the LEF files")
        width = (int(count_x) - 1) * int(step_x) / scale + masters[site]["width"]
        height = (int(count_y) - 1) * int(step_y) / scale + masters[site]["height"]
        layout["rows"].append((int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height))

    for statement in section(text, "COMPONENTS", path).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: unreadable component '{' '.join(words[:6])}'")
        name, master = words[1], words[2]
        if master not in masters:
            raise CheckError(f"{path}: {name} is a {master}, which no LEF file holds")
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        layout["components"].append({
            "name": name,
            "master": master,
            "box": placed_box(placed, masters[master], scale) if placed else None,
        })
    return layout


def placed_box(placed, master, scale):
    x, y, orient = int(placed.group(1)) / scale, int(placed.group(2)) / scale, placed.group(3)
    width, height = master["width"], master["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def core_box(layout):
    rows = layout["rows"]
    if not rows:
        raise CheckError(f"{layout['path']}: no rows")
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# ---- results ---------------------------------------------------------------
class Results:
    def __init__(self, name):
        self.name = name
        self.failures = 0

    def item(self, label, ok, text):
        print(f"{'PASS' if ok else 'FAIL':5} {label:24} {text}")
        if not ok:
            self.failures += 1

    def verdict(self):
        if self.failures:
            print(f"{self.name}: {self.failures} failed")
            return 1
        print(f"{self.name}: passed")
        return 0


def pairs(values, what):
    result = {}
    for value in values:
        if "=" not in value:
            raise CheckError(f"{what} '{value}' is not LEVEL=PATH")
        key, path = value.split("=", 1)
        result[key] = path
    return result


# ---- utilization -----------------------------------------------------------
def check_utilization(args):
    results = Results(f"utilization check of {args.level}")
    if args.level not in UTILIZATION:
        raise CheckError(f"no utilization target for {args.level}")
    masters = read_lefs(args.lef)
    layout = read_def(args.def_file, masters)
    core = core_box(layout)
    cells = macros = 0.0
    fill = 0
    for component in layout["components"]:
        master = masters[component["master"]]
        size = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macros += size
        elif matches(component["master"], FILL_CELLS):
            fill += 1
        else:
            cells += size
    utilization = 100.0 * (cells + macros) / area(core)
    target = UTILIZATION[args.level]
    results.item("utilization", round(utilization) == target,
                 f"{utilization:.2f} % (cells {cells:.1f} um2, macros {macros:.1f} um2, core {area(core):.1f} um2, "
                 f"{fill} fill cells left out), the target {target} % to the whole percent")
    return results.verdict()


# ---- channels and outline ----------------------------------------------------
def check_channels(args):
    results = Results("channel check of the top")
    masters = read_lefs(args.lef)
    layout = read_def(args.def_file, masters)
    partitions = [c for c in layout["components"] if masters[c["master"]]["class"] == "BLOCK"
                  and (not args.partitions or c["master"] in args.partitions)]
    if len(partitions) < 2:
        raise CheckError(f"{args.def_file}: {len(partitions)} partitions placed")
    unplaced = [c["name"] for c in partitions if c["box"] is None]
    if unplaced:
        raise CheckError(f"{args.def_file}: {', '.join(unplaced)} not placed")
    partitions.sort(key=lambda c: c["box"][0])

    # channels between neighbours, west to east
    for west, east in zip(partitions, partitions[1:]):
        width = east["box"][0] - west["box"][2]
        same_span = abs(west["box"][1] - east["box"][1]) < 1e-6 and abs(west["box"][3] - east["box"][3]) < 1e-6
        results.item(f"channel {west['name']}:{east['name']}", 0 < width <= CHANNEL_MAX_UM + 1e-6 and same_span,
                     f"{width:.3f} um wide, at most {CHANNEL_MAX_UM:g} um"
                     + ("" if same_span else ", the partitions' south and north edges differ, so it is not straight"))

    # outline
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    results.item("outline", abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE,
                 f"die {width:.3f} x {height:.3f} um, {ratio:.4f}:1, the target {ASPECT_RATIO:g}:1")
    outside = [c["name"] for c in partitions
               if c["box"][0] < x0 or c["box"][1] < y0 or c["box"][2] > x1 or c["box"][3] > y1]
    results.item("partitions", not outside,
                 f"{len(partitions)} partitions inside the die" if not outside else f"outside the die: {', '.join(outside)}")
    return results.verdict()


# ---- Vt mix ----------------------------------------------------------------
def vt_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else None


def vt_counts(layout, masters):
    count = {"RVT": 0, "LVT": 0, "SLVT": 0}
    for component in layout["components"]:
        master = component["master"]
        if masters[master]["class"] == "BLOCK" or matches(master, PHYSICAL_CELLS):
            continue
        vt = vt_of(master)
        if vt is None:
            raise CheckError(f"{layout['path']}: cannot tell the Vt of {master}")
        count[vt] += 1
    if not sum(count.values()):
        raise CheckError(f"{layout['path']}: no standard cells")
    return count


def share_item(results, label, count, copies=""):
    total = sum(count.values())
    share = 100.0 * count["SLVT"] / total
    results.item(label, share <= SLVT_MAX_PCT,
                 f"{share:.1f} % ({count['SLVT']} of {total} cells, LVT {count['LVT']}, RVT {count['RVT']}{copies}), "
                 f"at most {SLVT_MAX_PCT:g} %")


def check_slvt(args):
    results = Results("SLVT share check")
    masters = read_lefs(args.lef)
    files = pairs(args.def_files, "--def")
    if args.top not in files:
        raise CheckError(f"no DEF of the top level {args.top}")

    # A level that cannot be read fails, and the others are still counted.
    counts = {}
    instances = {level: 1 for level in files}
    for level, path in files.items():
        try:
            layout = read_def(path, masters)
            counts[level] = vt_counts(layout, masters)
        except CheckError as error:
            results.item(f"slvt {level}", False, str(error))
            continue
        if level == args.top:
            for other in files:
                if other != args.top:
                    instances[other] = sum(1 for component in layout["components"] if component["master"] == other)

    for level, count in counts.items():
        copies = f", {instances[level]} instances" if level != args.top and instances[level] > 1 else ""
        share_item(results, f"slvt {level}", count, copies)

    # the whole design counts each partition once for every instance of it
    missing = [level for level in files if level not in counts]
    absent = [level for level in counts if instances[level] == 0]
    if missing or absent:
        results.item("slvt design", False, "no count for " + ", ".join(missing) if missing
                     else f"{', '.join(absent)} not instantiated in {files[args.top]}")
    else:
        whole = {vt: sum(count[vt] * instances[level] for level, count in counts.items()) for vt in ("RVT", "LVT", "SLVT")}
        share_item(results, "slvt design", whole)
    return results.verdict()


# ---- global-route overflow ---------------------------------------------------
# An area report has a header line 'area overflow gcells' and one line for
# each area, up to the first blank line. The lines 'die' and 'over_macros' are
# the whole die and the gcells over macros, which are not channels.
NOT_CHANNELS = ("die", "over_macros")


def check_overflow(args):
    results = Results("global-route overflow check")
    for path in args.report:
        lines = read_text(path).splitlines()
        if not lines or lines[0].split() != ["area", "overflow", "gcells"]:
            raise CheckError(f"{path}: no area table")
        areas = {}
        for line in lines[1:]:
            if not line.strip():
                break
            words = line.split()
            if len(words) != 3 or not words[1].isdigit() or not words[2].isdigit():
                raise CheckError(f"{path}: unreadable line '{line}'")
            areas[words[0]] = (int(words[1]), int(words[2]))
        for pattern in args.expect:
            if not any(fnmatch.fnmatchcase(name, pattern) for name in areas):
                raise CheckError(f"{path}: no area {pattern}")
        channels = {name: value for name, value in areas.items() if name not in NOT_CHANNELS}
        if not channels:
            raise CheckError(f"{path}: no channel areas")
        for name, (overflow, gcells) in channels.items():
            results.item(f"overflow {name}", overflow == 0, f"{overflow} on {gcells} gcells ({path})")
        for name in NOT_CHANNELS:
            if name in areas:
                print(f"note  {name:24} {areas[name][0]} on {areas[name][1]} gcells, not a channel")
    return results.verdict()


# ---- IR-drop split -----------------------------------------------------------
def read_run(folder, level):
    """A sign-off run's report, which must be of the level"""
    path = Path(folder) / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError:
        raise CheckError(f"{path}: not JSON")
    if not isinstance(report, dict) or report.get("top") != level:
        raise CheckError(f"{path}: not a run of {level}")
    return path, report


def rail_drops(path, report):
    """Static drop of each rail in percent"""
    try:
        check = report["checks"]["ir"]
    except (KeyError, TypeError):
        raise CheckError(f"{path}: no IR-drop check in the report")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        figure = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
        if match and figure:
            drops[match.group(1)] = float(figure.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise CheckError(f"{path}: no drop figure for {', '.join(missing)}")
    return drops


def stale_layouts(report):
    """The run's DEF files that differ from those now in the build"""
    layouts = [name for name in report.get("inputs", {}) if name.endswith(".def")]
    if not layouts:
        return ["the run names no DEF"]
    faults = []
    for name in layouts:
        try:
            digest = hashlib.sha256(Path(name).read_bytes()).hexdigest()
        except OSError:
            faults.append(f"{name} is gone")
            continue
        if digest != report["inputs"][name]:
            faults.append(f"{name} has changed since the run")
    return faults


def check_ir_split(args):
    results = Results("IR-drop split check")
    runs = pairs(args.run, "--run")
    limits = pairs(args.limits, "--limits")
    if args.top not in runs:
        raise CheckError(f"no sign-off run of the top level {args.top}")

    # A level whose run cannot be read fails, and the others are still judged.
    drops = {}
    for level, folder in runs.items():
        if level not in limits:
            raise CheckError(f"no limits file for {level}")
        try:
            limit = tomllib.loads(read_text(limits[level]))["limits"]["ir_drop_pct"]
        except (tomllib.TOMLDecodeError, KeyError):
            raise CheckError(f"{limits[level]}: no [limits] ir_drop_pct")
        try:
            path, report = read_run(folder, level)
            drops[level] = rail_drops(path, report)
        except CheckError as error:
            results.item(f"{level} run", False, str(error))
            continue
        name = report.get("name", folder)

        # the figures hold only for the layout that the run judged
        faults = stale_layouts(report)
        results.item(f"{level} layout", not faults,
                     "; ".join(faults) if faults else f"the run judged the layout now in the build ({name})")
        for rail in RAILS:
            results.item(f"{level} {rail}", drops[level][rail] <= limit,
                         f"{drops[level][rail]:.3f} %, at most {limit:g} % ({name})")

    # a partition's drop adds to the top's over it
    for level in runs:
        if level == args.top:
            continue
        for rail in RAILS:
            if level not in drops or args.top not in drops:
                results.item(f"{level}+top {rail}", False, "no figure for the sum")
                continue
            total = drops[level][rail] + drops[args.top][rail]
            results.item(f"{level}+top {rail}", total <= RAIL_BUDGET_PCT,
                         f"{total:.3f} % ({drops[level][rail]:.3f} + {drops[args.top][rail]:.3f}), "
                         f"at most {RAIL_BUDGET_PCT:g} %")
    return results.verdict()


# ---- command line ------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="layout figures against the physical targets")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("utilization")
    command.add_argument("--level", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.set_defaults(handler=check_utilization)

    command = commands.add_parser("channels")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--partitions", nargs="*", default=[])
    command.set_defaults(handler=check_channels)

    command = commands.add_parser("slvt")
    command.add_argument("--def", dest="def_files", nargs="+", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.set_defaults(handler=check_slvt)

    command = commands.add_parser("overflow")
    command.add_argument("--report", nargs="+", required=True)
    command.add_argument("--expect", nargs="*", default=[])
    command.set_defaults(handler=check_overflow)

    command = commands.add_parser("ir-split")
    command.add_argument("--run", nargs="+", required=True)
    command.add_argument("--limits", nargs="+", required=True)
    command.add_argument("--top", required=True)
    command.set_defaults(handler=check_ir_split)

    args = parser.parse_args()
    try:
        return args.handler(args)
    except CheckError as error:
        print(f"FAIL  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

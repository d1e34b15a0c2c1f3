#!/usr/bin/env python3
# ============================================================================
# hold_census.py : hold cells by class, corner and mode
# ============================================================================
import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

# ---- names -------------------------------------------------------------------
DELAY_CELL  = re.compile(r"^HB[1-4]xp67_ASAP7_75t_")
BUFFER      = re.compile(r"^BUF")
CONNECTION  = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SESSION     = re.compile(r"^# level (\S+) corner (\S+) mode (\S+) worst_hold (\S+)$")
COLUMNS     = ["cell", "master", "area", "kinds", "loads", "slack", "delay", "chain_delay", "chain_cells",
               "startpoint", "start", "endpoint", "endpoint_kind", "check", "launch", "capture", "port_start"]
CORNERS     = ["FF", "TT", "SS"]
CLASSES     = ["scan input", "port register", "partition input", "macro pin", "output port", "other register"]
SPARE       = "unconnected spare"
# A cell that loads logic from which no timed endpoint is reached in any
# corner or mode: in the base probe, the late change's kept logic, which this
# revision's hit select does not read
UNTIMED     = "untimed logic"
APART       = [SPARE, UNTIMED]
TOP         = "rsq_top"


class CensusError(Exception):
    pass


def is_hold_cell(name, master):
    return bool(DELAY_CELL.match(master)) or (name.startswith("hold") and bool(BUFFER.match(master)))


# ---- DEF ---------------------------------------------------------------------
def read_def(path):
    """Hold cells {name: master} and the names of those whose output joins
    no net with another pin."""
    if not path.is_file():
        raise CensusError(f"missing input {path}")
    cells, declared, connected = {}, None, set()
    section, net_pins, in_head = None, [], False

    def close_net():
        if len(net_pins) > 1:
            for instance, pin in net_pins:
                if instance in cells and pin == "Y":
                    connected.add(instance)

    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section, declared = "components", int(text.split()[1])
                count = 0
                continue
            if text.startswith("END COMPONENTS"):
                if count != declared:
                    raise CensusError(f"{path}: COMPONENTS declares {declared} and lists {count}")
                section = None
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END NETS"):
                if in_head:
                    close_net()
                section = None
                continue
            if section == "components" and text.startswith("- "):
                count += 1
                words = text.split()
                name = words[1].replace("\\", "")
                if is_hold_cell(name, words[2]):
                    cells[name] = words[2]
            elif section == "nets":
                if text.startswith("- "):
                    if in_head:
                        close_net()
                    net_pins, in_head = [], True
                    text = (text.split(None, 2) + [""])[2]
                if in_head:
                    head = re.split(r"(?:^|\s)\+\s|;", text, maxsplit=1)
                    net_pins += [(instance.replace("\\", ""), pin) for instance, pin in CONNECTION.findall(head[0])]
                    if len(head) > 1:
                        close_net()
                        in_head = False
    if declared is None:
        raise CensusError(f"{path} has no COMPONENTS section")
    return cells, {name for name in cells if name not in connected}


# ---- sessions ----------------------------------------------------------------
def read_session(path, level, corner, mode):
    if not path.is_file():
        raise CensusError(f"no timing data for {corner} {mode}: missing {path}")
    lines = path.read_text().splitlines()
    if len(lines) < 3:
        raise CensusError(f"no timing data for {corner} {mode}: {path} holds no cells")
    found = SESSION.match(lines[0])
    if not found or found.groups()[:3] != (level, corner, mode):
        raise CensusError(f"{path} is not the {level} {corner} {mode} session: {lines[0]}")
    if lines[1].split("\t") != COLUMNS:
        raise CensusError(f"{path}: unexpected columns {lines[1]}")
    try:
        worst, rows = float(found.group(4)), {}
    except ValueError:
        raise CensusError(f"{path}: worst hold slack {found.group(4)} is not a number") from None
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise CensusError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        for key in ("slack", "delay", "chain_delay", "launch", "capture"):
            if row[key] not in ("none", "-"):
                try:
                    row[key] = float(row[key])
                except ValueError:
                    raise CensusError(f"{path}:{number}: {key} is {row[key]}, not a number") from None
        if row["cell"] in rows:
            raise CensusError(f"{path}:{number}: {row['cell']} is listed twice")
        rows[row["cell"]] = row
    if not any(isinstance(row["slack"], float) for row in rows.values()):
        raise CensusError(f"no timing data for {corner} {mode}: no hold path through any cell in {path}")
    return rows, worst


# ---- classes -----------------------------------------------------------------
def endpoint_class(row, level):
    kind = row["endpoint_kind"]
    if kind == "register":
        return "port register" if row["port_start"] == "1" else "other register"
    if kind == "partition input" and level != TOP:
        return None
    if kind in CLASSES:
        return kind
    return None


def needing(timed, delay, margin):
    """Corners and modes whose path slack, less the delay named, falls below the margin"""
    return sorted((key for key, row in timed.items() if row["slack"] - row[delay] < margin),
                  key=lambda key: (CORNERS.index(key[0]), key[1]))


def census(level, sessions, def_cells, def_spares, margin):
    """One record per hold cell, from the sessions {(corner, mode): rows}."""
    names = set(def_cells)
    for (corner, mode), rows in sessions.items():
        if set(rows) != names:
            missing = sorted(names - set(rows))[:5]
            extra = sorted(set(rows) - names)[:5]
            raise CensusError(f"the DEF holds {len(names)} hold cells and the {corner} {mode} census "
                              f"{len(rows)}; missing from the census {missing}, missing from the DEF {extra}")
    records = []
    for name in sorted(names):
        rows = {key: session[name] for key, session in sessions.items()}
        first = next(iter(rows.values()))
        spare = first["kinds"] == "spare"
        if spare != (name in def_spares):
            raise CensusError(f"{name}: the DEF and the timing session disagree on whether it loads anything")
        record = {"cell": name, "master": first["master"], "area": float(first["area"])}
        if def_cells[name] != first["master"]:
            raise CensusError(f"{name}: master {def_cells[name]} in the DEF and {first['master']} in the database")
        if spare:
            record.update({"class": SPARE, "endpoint": "-", "startpoint": "-", "serves": "-", "needed": [],
                           "chain_needed": [], "chain_cells": "-", "launch": None, "capture": None, "slack": None,
                           "worst": None})
            records.append(record)
            continue

        timed = {key: row for key, row in rows.items() if isinstance(row["slack"], float)}
        fast = {key: row for key, row in timed.items() if key[0] == "FF"}
        pool = fast or timed
        if not pool:
            if any(row["kinds"] == "spare" or row["slack"] != "none" for row in rows.values()):
                raise CensusError(f"{name} ({first['master']}) lies on no timed hold path in any corner or mode")
            record.update({"class": UNTIMED, "endpoint": "-", "startpoint": "-", "serves": first["kinds"],
                           "needed": [], "chain_needed": [], "chain_cells": "-", "launch": None, "capture": None,
                           "slack": None, "worst": None})
            records.append(record)
            continue
        worst_key = min(pool, key=lambda key: (pool[key]["slack"], key))
        worst = pool[worst_key]
        kind = endpoint_class(worst, level)
        if kind is None:
            raise CensusError(f"{name}: cannot class endpoint {worst['endpoint']} ({worst['endpoint_kind']}, "
                              f"{worst['check']}) at {' '.join(worst_key)}")
        serves = sorted(set(first["kinds"].split(",")) - {"logic"})
        record.update({
            "class": kind, "endpoint": worst["endpoint"], "startpoint": worst["startpoint"],
            "serves": ",".join(serves) or "logic", "needed": needing(timed, "delay", margin),
            "chain_needed": needing(timed, "chain_delay", margin), "chain_cells": worst["chain_cells"],
            "launch": worst["launch"], "capture": worst["capture"],
            "slack": min((row["slack"] for row in fast.values()), default=None),
            "worst": worst_key,
        })
        records.append(record)
    return records


# ---- output ------------------------------------------------------------------
def number(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def needed_text(needed):
    return ",".join(f"{corner}/{mode}" for corner, mode in needed) or "none"


def write_tsv(path, records):
    header = ["cell", "master", "area_um2", "class", "endpoint", "needed_by", "launch_ps", "capture_ps",
              "capture_minus_launch_ps", "ff_hold_slack_ps", "startpoint", "serves", "worst_at", "chain_cells",
              "chain_needed_by"]
    with open(path, "w") as stream:
        print("\t".join(header), file=stream)
        for record in records:
            skew = None if record["launch"] is None else record["capture"] - record["launch"]
            print("\t".join([
                record["cell"], record["master"], f"{record['area']:.4f}", record["class"], record["endpoint"],
                needed_text(record["needed"]), number(record["launch"], 3), number(record["capture"], 3),
                number(skew, 3), number(record["slack"], 3), record["startpoint"], record["serves"],
                "/".join(record["worst"]) if record["worst"] else "-", str(record["chain_cells"]),
                needed_text(record["chain_needed"]) if record["class"] not in APART else "-"]), file=stream)


def grid(header, rows):
    table = [header] + rows
    widths = [max(len(str(row[column])) for row in table) for column in range(len(header))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    lines = [rule]
    for index, row in enumerate(table):
        lines.append("| " + " | ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) + " |")
        lines.append(rule.replace("-", "=") if index == 0 else rule)
    return lines


def typical(records):
    """The cell of median FF slack"""
    timed = sorted((record for record in records if record["slack"] is not None), key=lambda record: record["slack"])
    if not timed:
        return None
    return timed[(len(timed) - 1) // 2]


def write_summary(path, level, revision, records, sessions, def_count, sources, margin):
    by_class = defaultdict(list)
    for record in records:
        by_class[record["class"]].append(record)
    order = [kind for kind in CLASSES if kind in by_class] + [kind for kind in APART if kind in by_class]
    total_area = sum(record["area"] for record in records)

    title = f"Hold cells of {level}, {revision} revision"
    lines = [title, "=" * len(title), ""]
    worst = ", ".join(f"{corner} {mode} {value:.1f} ps" for (corner, mode), value in sessions)
    lines += [f"The routed layout holds {len(records)} hold cells in {total_area:.1f} um2 of cell area, "
              f"read from ``{sources['def']}`` and timed on ``{sources['db']}`` with ``{sources['spef']}``, "
              f"one corner a session. Worst hold slack of each session: {worst}.", ""]

    classed = [record for record in records if record["class"] not in APART]
    header = ["Class", "Cells", "Area (um2)", "Needed", "Surplus alone", "Surplus with chain",
              "Median FF slack (ps)"]
    rows = []
    for kind in order:
        group = by_class[kind]
        slacks = [record["slack"] for record in group if record["slack"] is not None]
        counts = [sum(1 for record in group if record["needed"]), sum(1 for record in group if not record["needed"]),
                  sum(1 for record in group if not record["chain_needed"])]
        rows.append([kind, len(group), f"{sum(record['area'] for record in group):.2f}",
                     *(counts if kind not in APART else ["-"] * 3),
                     f"{statistics.median(slacks):.1f}" if slacks else "-"])
    rows.append(["total", len(records), f"{total_area:.2f}", sum(1 for record in classed if record["needed"]),
                 sum(1 for record in classed if not record["needed"]),
                 sum(1 for record in classed if not record["chain_needed"]), "-"])
    lines += ["Count and area by class", "-----------------------", ""] + grid(header, rows) + [""]

    combinations = Counter(needed_text(record["needed"]) for record in classed)
    areas = defaultdict(float)
    for record in classed:
        areas[needed_text(record["needed"])] += record["area"]
    rows = [[text, count, f"{areas[text]:.2f}"] for text, count in
            sorted(combinations.items(), key=lambda item: (item[0] == "none", -item[1], item[0]))]
    lines += ["Corners and modes that need them", "--------------------------------", ""]
    lines += grid(["Needed by", "Cells", "Area (um2)"], rows) + [""]

    header = ["Class", "Cell", "Start point", "End point", "Launch (ps)", "Capture (ps)", "Slack (ps)"]
    rows = []
    for kind in order:
        record = typical(by_class[kind]) if kind not in APART else None
        if record is None:
            continue
        rows.append([kind, record["cell"], record["startpoint"], record["endpoint"], number(record["launch"]),
                     number(record["capture"]), number(record["slack"])])
    lines += ["Typical path of each class", "--------------------------", ""] + grid(header, rows) + [""]

    lines += [
        "Each cell is classed by the endpoint of its worst hold path at FF, over both modes: a scan flip-flop's "
        "SI pin (scan input), a register D pin whose own worst hold path starts at an input port (port register), "
        "an input pin of a partition (partition input, at the top only), an SRAM or register file input "
        "(macro pin), an output port, or any other register data or enable pin, clock-gate enables among them "
        "(other register). A cell that serves several kinds of endpoint is classed by the one its worst path "
        "ends at. Delay cells of any name are counted, and buffers too where the flow named them hold cells; "
        "unconnected spares, and cells on logic that reaches no timed endpoint in any corner or mode (untimed "
        "logic), are listed apart.",
        "",
        "A cell is needed in a corner and mode where the worst hold slack through its output, less its own delay "
        f"on that path, is below {margin:g} ps; 'none' marks a cell that no corner or mode needs. Such a cell can go only "
        "alone: where several hold cells stand on one path, each may be surplus while the path needs some of "
        "them. 'Surplus with chain' counts the cells whose worst path keeps its hold slack in every corner and "
        "mode with all the hold cells on it taken out (chain_needed_by in the table). Launch and capture are the "
        "clock arrivals at FF of the typical cell's worst path; an input port's launch is the arrival at the "
        "register that its budget counts from, and at the top a partition's arrivals are those at its clock pin.",
        "",
        f"The DEF holds {def_count} hold cells and the classes above sum to {len(records)}.",
        ""]
    Path(path).write_text("\n".join(lines))


# ---- main --------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold cells of a level by class, corner and mode")
    parser.add_argument("--level", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--margin", type=float, default=0.0,
                        help="hold slack (ps) below which a path needs its cells")
    parser.add_argument("--session", action="append", default=[], metavar="CORNER:MODE=FILE",
                        help="one timing session's table, for each corner and mode")
    parser.add_argument("--tsv", required=True, type=Path)
    parser.add_argument("--summary", required=True, type=Path)
    options = parser.parse_args()

    try:
        sessions, worst = {}, []
        for text in options.session:
            found = re.match(r"^(\w+):(\w+)=(.+)$", text)
            if not found:
                raise CensusError(f"cannot read --session {text}")
            corner, mode, file = found.groups()
            sessions[(corner, mode)], worst_hold = read_session(Path(file), options.level, corner, mode)
            worst.append(((corner, mode), worst_hold))
        corners = {corner for corner, _ in sessions}
        if not {"FF", "SS"} <= corners:
            raise CensusError(f"sessions at {sorted(corners)}; FF and SS are both needed")
        modes = {mode for _, mode in sessions}
        if any((corner, mode) not in sessions for corner in corners for mode in modes):
            raise CensusError("every corner needs a session in every mode")

        def_cells, def_spares = read_def(options.def_file)
        records = census(options.level, sessions, def_cells, def_spares, options.margin)
        if sum(Counter(record["class"] for record in records).values()) != len(def_cells):
            raise CensusError(f"the classes sum to {len(records)} cells and the DEF holds {len(def_cells)}")
    except CensusError as error:
        print(f"FAIL: {options.level} {options.revision}: {error}", file=sys.stderr)
        return 1

    options.tsv.parent.mkdir(parents=True, exist_ok=True)
    write_tsv(options.tsv, records)
    sources = {"def": options.def_file, "db": options.db, "spef": options.spef}
    write_summary(options.summary, options.level, options.revision, records, worst, len(def_cells), sources,
                  options.margin)
    counts = Counter(record["class"] for record in records)
    print(f"hold census {options.level} {options.revision}: {len(records)} cells, "
          + ", ".join(f"{kind} {counts[kind]}" for kind in CLASSES + APART if counts[kind]))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# manifest.py : list and check of a revision's hand-off views
# ============================================================================
import argparse
import datetime
import pathlib
import re
import subprocess
import sys

# SDC lines that only a session with the sign-off helper could read
TOOL_WORDS = re.compile(r"reference_pin|at_mean_arrival|mean_clock_arrival|clock_arrival")
TCL_LINE = re.compile(r"^\s*(proc|source|namespace|global)\s", re.M)
PORT_DELAY = re.compile(r"^set_(input|output)_delay\s+-?[0-9.]+\s", re.M)


def stamp(path):
    time = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    return time.strftime("%Y-%m-%d %H:%M UTC")


def source_state():
    def git(*words):
        return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout

    commit = git("rev-parse", "--short", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--", "constraints", "flow", "mk").splitlines()]
    if changed:
        return f"{commit}, with uncommitted changes in {', '.join(changed)}"
    return commit


def write(arguments):
    views = pathlib.Path(arguments.views)
    rows = []
    for entry in arguments.runs:
        name, _, log = entry.partition("=")
        view = views / name
        if not view.is_file() or view.stat().st_size == 0:
            sys.exit(f"manifest: {view} is missing or empty")
        log = pathlib.Path(log)
        run = f"{log} ({stamp(log)})" if log.is_file() else f"{log} (no log)"
        rows.append((name, view.stat().st_size, run))

    width = max(len(name) for name, _, _ in rows)
    print(f"Hand-off views of revision {arguments.revision}")
    print(f"source   {source_state()}")
    print(f"written  {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}")
    print()
    print(f"{'view':<{width}}  {'bytes':>12}  run")
    for name, size, run in rows:
        print(f"{name:<{width}}  {size:>12}  {run}")


def signature(layout, name):
    """A cell's own shapes by layer, its instance count and its box."""
    cell = layout.cell(name)
    if cell is None:
        return None
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    return shapes, cell.child_instances(), str(cell.bbox())


def merged_faults(views, merged, partitions):
    """Partitions whose cell in the merged top differs from their own GDS."""
    import klayout.db as db

    def read(path):
        layout = db.Layout()
        layout.read(str(path))
        return layout

    top = read(views / merged)
    faults = []
    for entry in partitions:
        name, _, gds = entry.partition("=")
        own = signature(read(views / gds), name)
        if own is None:
            faults.append(f"{views / gds} has no cell {name}")
        elif signature(top, name) != own:
            faults.append(f"{views / merged} holds another layout of {name} than {views / gds}")
    return faults


def check(arguments):
    views = pathlib.Path(arguments.views)
    faults = []
    manifest = views / "manifest.txt"
    listed = manifest.read_text().split() if manifest.is_file() else []
    if not listed:
        faults.append(f"{manifest} is missing or empty")

    for name in arguments.files:
        view = views / name
        if not view.is_file() or view.stat().st_size == 0:
            faults.append(f"{view} is missing or empty")
            continue
        if listed and name not in listed:
            faults.append(f"{view} is not in the manifest")
        if view.suffix == ".sdc":
            text = view.read_text()
            if TOOL_WORDS.search(text):
                faults.append(f"{view} names {TOOL_WORDS.search(text).group(0)}")
            if TCL_LINE.search(text):
                faults.append(f"{view} holds a Tcl line: {TCL_LINE.search(text).group(0).strip()}")
            if not PORT_DELAY.search(text):
                faults.append(f"{view} sets no numeric port delay")

    # A top laid out on an earlier partition still holds the old layout.
    merged = views / arguments.merged
    gds = [views / entry.partition("=")[2] for entry in arguments.partition]
    if all(path.is_file() and path.stat().st_size for path in [merged, *gds]):
        faults += merged_faults(views, arguments.merged, arguments.partition)

    for fault in faults:
        print(fault)
    if faults:
        sys.exit(f"views-check: {len(faults)} faults in {views}")
    print(f"views-check: {len(arguments.files)} views in {views}, each present and listed, constraints readable"
          " without the helper, partitions merged as handed off")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--views", required=True)
    writer.add_argument("--revision", required=True)
    writer.add_argument("runs", nargs="+", help="VIEW=LOG, the view's path in the folder and its run's log")
    checker = commands.add_parser("check")
    checker.add_argument("--views", required=True)
    checker.add_argument("--merged", required=True, help="the merged top's GDS in the folder")
    checker.add_argument("--partition", action="append", default=[], help="CELL=GDS, a partition's own GDS in the folder")
    checker.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    write(arguments) if arguments.command == "write" else check(arguments)


if __name__ == "__main__":
    main()

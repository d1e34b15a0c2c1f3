#!/usr/bin/env python3
# ============================================================================
# timing_classes.py : failing setup endpoints classed by path
# ============================================================================
"""Classes the setup endpoints below a slack limit by the path that reaches
them, for the plan of the high-speed grade (its order of work, step 1):

  window macro to combining entry, tag macro through SEC-DED and compare,
  ready fan-out to the probe's enables, release loop and same-line compare,
  tag-update forwarding, port paths, register to macro input, clk to clk_axi
  crossings, and other register paths.

Inputs, any number, each LABEL=FILE:
  - a sign-off timing table (OUT/timing/func/SS/sta.tsv): its 'slack max'
    rows give endpoint, slack (ns) and startpoint;
  - a flat timing endpoint list (REPORT.endpoints of flat-timing-final):
    slack (ps), endpoint, startpoint, launch and capture clock.

For each input and class: count, worst slack, total negative slack, and the
worst path as a typical one. An input that cannot be read or holds no
endpoint rows fails the run (exit 1).

  python3 scripts/timing_classes.py [--limit PS] LABEL=FILE ...
"""
import argparse
import re
import sys

CLASSES = [
    # (name, test on (endpoint, startpoint, launch, capture))
    ("clk to clk_axi crossings",
     lambda end, start, launch, capture: launch != capture and "-" not in (launch, capture)),
    ("ready fan-out to the probe's enables",
     lambda end, start, launch, capture: re.search(r"(^|/)(mem_ready|l2_wu_ready|l2_tu_ready)$", start)),
    ("tag macro through SEC-DED and compare",
     lambda end, start, launch, capture: re.search(r"u_tag_store\..*u_macro/rd_out", start)),
    ("window macro to combining entry",
     lambda end, start, launch, capture: re.search(r"u_window.*u_macro/|u_window.*rd_out", start)),
    ("release loop and same-line compare",
     lambda end, start, launch, capture: re.search(r"present_|same_line|grant|u_arbiter|u_release", end + " " + start)),
    ("tag-update forwarding",
     lambda end, start, launch, capture: re.search(r"(^|/)l2_tu_|u_update|forward", end + " " + start)),
    ("register to macro input",
     lambda end, start, launch, capture: re.search(r"u_macro/\w+(\[\d+\])?$", end)),
    ("port paths", None),   # a port at either end; judged by port_like
]
OTHER = "other register paths"


def port_like(name):
    return "/" not in name and "." not in name and "$" not in name


def classify(end, start, launch, capture):
    for name, test in CLASSES:
        if name == "port paths":
            if port_like(start) or port_like(end):
                return name
            continue
        if test(end, start, launch, capture):
            return name
    return OTHER


def read_rows(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if not line.strip() or line.startswith("#"):
                continue
            if path.endswith(".tsv"):
                if fields[0] != "slack" or fields[1] != "max":
                    continue
                if len(fields) < 7:
                    raise SystemExit(f"timing_classes: {path}:{number}: unparsed slack row")
                rows.append((float(fields[4]) * 1000.0, fields[5], fields[6], "-", "-"))
            else:
                if len(fields) != 5:
                    raise SystemExit(f"timing_classes: {path}:{number}: unparsed line")
                rows.append((float(fields[0]), fields[1], fields[2], fields[3], fields[4]))
    if not rows:
        raise SystemExit(f"timing_classes: {path}: no endpoint rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=0.0, help="slack limit in ps (default 0)")
    parser.add_argument("inputs", nargs="+")
    args = parser.parse_args()
    for entry in args.inputs:
        if "=" not in entry:
            raise SystemExit(f"timing_classes: {entry}: want LABEL=FILE")
        label, path = entry.split("=", 1)
        rows = read_rows(path)
        failing = [row for row in rows if row[0] < args.limit]
        print(f"{label}: {len(failing)} endpoints below {args.limit:.1f} ps ({path})")
        table = {}
        for row in failing:
            table.setdefault(classify(row[1], row[2], row[3], row[4]), []).append(row)
        for name in [name for name, _ in CLASSES] + [OTHER]:
            members = table.get(name)
            if not members:
                continue
            worst = min(members)
            total = sum(min(row[0], 0.0) for row in members)
            print(f"  {name:40s} {len(members):5d}  worst {worst[0]:7.1f} ps  total {total:8.1f} ps")
            print(f"      e.g. {worst[2]} -> {worst[1]}")
        if not failing:
            print("  none")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# splice.py : one module of the eco netlist into the base netlist
# ============================================================================
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Replaces one module of a netlist by that of another")
parser.add_argument("--base", required=True)
parser.add_argument("--eco", required=True)
parser.add_argument("--module", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def module_span(text, name, path):
    spans = [match.span() for match in re.finditer(rf"^module {re.escape(name)}\s*\(.*?^endmodule\s*$", text, re.M | re.S)]
    if len(spans) != 1:
        sys.exit(f"splice: {path} holds {len(spans)} modules {name}, not one")
    return spans[0]


with open(arguments.base) as stream:
    base = stream.read()
with open(arguments.eco) as stream:
    eco = stream.read()
start, end = module_span(base, arguments.module, arguments.base)
eco_start, eco_end = module_span(eco, arguments.module, arguments.eco)
header = re.compile(r"^module \S+\s*\((.*?)\);", re.S)
if header.match(base[start:end]).group(1).split() != header.match(eco[eco_start:eco_end]).group(1).split():
    sys.exit(f"splice: {arguments.module} has other ports in {arguments.eco}")
with open(arguments.output, "w") as stream:
    stream.write(base[:start] + eco[eco_start:eco_end] + base[end:])
print(f"splice: {arguments.module} of {arguments.eco} in {arguments.base}, written to {arguments.output}")

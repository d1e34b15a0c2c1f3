#!/usr/bin/env python3
# ============================================================================
# partition.py : two-way split of a netlist by the cones of its fixed cells
# ============================================================================
import argparse
import collections
import sys

# ---- arguments -------------------------------------------------------------
parser = argparse.ArgumentParser(description="split cells between two sides by the cones of the fixed cells")
parser.add_argument("graph", help="lines 'A name' or 'B name' (fixed cells), 'R name' (other registers), "
                                  "'N driver sink ...' (nets, driver first)")
parser.add_argument("result", help="written with one line 'name A' or 'name B' for every cell")
arguments = parser.parse_args()

# ---- graph -----------------------------------------------------------------
fixed = {}
registers = set()
fanout = collections.defaultdict(list)
fanin = collections.defaultdict(list)
cells = set()
with open(arguments.graph) as stream:
    for line in stream:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("A", "B"):
            fixed[fields[1]] = fields[0]
            cells.add(fields[1])
        elif fields[0] == "R":
            registers.add(fields[1])
            cells.add(fields[1])
        elif fields[0] == "N":
            driver, sinks = fields[1], fields[2:]
            cells.update(fields[1:])
            fanout[driver].extend(sinks)
            for sink in sinks:
                fanin[sink].append(driver)
        else:
            sys.exit(f"partition.py: unknown line {line.strip()}")

# Registers bound to no side stay with B, the larger side.
for cell in registers:
    fixed.setdefault(cell, "B")
SIDE_BIT = {"A": 1, "B": 2}

# ---- cones -----------------------------------------------------------------
# For each gate, the sides of the fixed cells that reach it (sources) and of
# those that it reaches (sinks), through gates alone.
def cone_sides(edges):
    sides = {}
    visiting = set()
    for start in cells:
        if start in fixed or start in sides:
            continue
        value = {start: 0}
        visiting.add(start)
        stack = [(start, iter(edges[start]))]
        while stack:
            cell, others = stack[-1]
            deeper = False
            for other in others:
                if other in fixed:
                    value[cell] |= SIDE_BIT[fixed[other]]
                elif other in sides:
                    value[cell] |= sides[other]
                elif other not in visiting:
                    visiting.add(other)
                    value[other] = 0
                    stack.append((other, iter(edges[other])))
                    deeper = True
                    break
            if not deeper:
                stack.pop()
                visiting.discard(cell)
                sides[cell] = value.pop(cell)
                if stack:
                    value[stack[-1][0]] |= sides[cell]
    return sides


sources = cone_sides(fanin)
sinks = cone_sides(fanout)

# ---- sides -----------------------------------------------------------------
# A gate goes with A where all it reads comes from A, or all it drives ends
# at A; every other gate goes with B.
count = 0
with open(arguments.result, "w") as stream:
    for cell in sorted(cells):
        if cell in fixed:
            side = fixed[cell]
        else:
            side = "A" if sources.get(cell) == 1 or sinks.get(cell) == 1 else "B"
        count += side == "A"
        stream.write(f"{cell} {side}\n")
print(f"partition.py: {count} of {len(cells)} cells on side A")

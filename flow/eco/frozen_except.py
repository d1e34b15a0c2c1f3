#!/usr/bin/env python3
# ============================================================================
# frozen_except.py : base cells that the eco layout removed or moved
# ============================================================================
import argparse
import re

parser = argparse.ArgumentParser(description="Base cells that the eco layout removed or moved, as a [frozen] except list")
parser.add_argument("base_def")
parser.add_argument("eco_def")
parser.add_argument("toml")
arguments = parser.parse_args()


def components(path):
    places = {}
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    places[match.group(1)] = match.groups()[1:]
    return places


base = components(arguments.base_def)
eco = components(arguments.eco_def)
names = []
for name, (master, x, y, orient) in sorted(base.items()):
    if master.startswith("FILLER"):
        continue
    if name not in eco or eco[name][1:] != (x, y, orient):
        names.append(name.replace("\\", ""))

# New flip-flops are new sinks of the clock tree
names += sorted(name.replace("\\", "") for name, (master, _, _, _) in eco.items()
                if name not in base and re.match(r"^(SDF|DFF)", master))

with open(arguments.toml, "w") as stream:
    stream.write(f"# written by flow/eco/frozen_except.py from {arguments.eco_def}: base cells that the\n")
    stream.write("# late change removed (logic left without loads) or moved, and its new flip-flops\n")
    stream.write("[frozen]\nexcept = [\n")
    for name in names:
        stream.write(f'    "{name}",\n')
    stream.write("]\n")
print(f"{arguments.toml}: {len(names)} cells excepted by name")

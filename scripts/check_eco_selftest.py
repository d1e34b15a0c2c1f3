#!/usr/bin/env python3
# ============================================================================
# check_eco_selftest.py : bad inputs that each eco check must fail
# ============================================================================
import argparse
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_eco import read_def, read_netlist  # noqa: E402

parser = argparse.ArgumentParser(description="Bad inputs that each eco check must fail")
parser.add_argument("--out", required=True)
parser.add_argument("--base-def", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the check's command")
arguments = parser.parse_args()
command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
os.makedirs(arguments.out, exist_ok=True)


def run(def_file, netlist, replace=None):
    words = list(command)
    for option, value in (replace or {}).items():
        words[words.index(option) + 1] = str(value)
    words += ["--base-def", arguments.base_def, "--def", def_file, "--netlist", netlist, "--lef", arguments.lef]
    result = subprocess.run(words, capture_output=True, text=True, timeout=1200)
    lines = {line.split()[0]: line for line in result.stdout.splitlines() if line.strip()}
    return lines


def write(name, text):
    path = os.path.join(arguments.out, name)
    with open(path, "w") as stream:
        stream.write(text)
    return path


with open(arguments.def_file) as stream:
    def_text = stream.read()
with open(arguments.netlist) as stream:
    netlist_text = stream.read()
base, _, _, _ = read_def(arguments.base_def)
eco, pins, _, _ = read_def(arguments.def_file)

clean = run(arguments.def_file, arguments.netlist)
for line in clean.values():
    print(f"  clean: {line}")
flops = int(re.search(r"(\d+) flip-flops added", clean["flops"]).group(1))

cases = []

# ---- 401 base cells moved by one site ------------------------------------------
lines = def_text.split("\n")
count = 0
component = re.compile(r"^(\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \).*)$")
for index, line in enumerate(lines):
    match = component.match(line)
    if not match or match.group(3).startswith("FILLER"):
        continue
    name = match.group(2).replace("\\", "")
    if name in base and eco[name][1:] == base[name][1:]:
        lines[index] = f"{match.group(1)}{int(match.group(4)) + 54}{match.group(5)}"
        count += 1
        if count == 401:
            break
cases.append(("moved", "401 base cells moved by one site", write("moved.def", "\n".join(lines)), arguments.netlist, {}))

# ---- one more flip-flop ------------------------------------------------------------
match = re.search(r"^(\s*- )(\S+)( SDFH\S+ [^\n]*;)$", def_text, re.M)
flop_text = def_text.replace(match.group(0), f"{match.group(0)}\n{match.group(1)}selftest_flop{match.group(3)}", 1)
cases.append(("flops", "a flip-flop more than the patch adds", write("flops.def", flop_text), arguments.netlist,
              {"--flops": flops}))

# ---- a pin 48 nm off ----------------------------------------------------------------
signal = sorted(name for name in pins if name not in ("VDD", "VSS"))[0]
pattern = re.compile(rf"(- {re.escape(signal)} \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))", re.S)
pin_text = pattern.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + 48}{m.group(3)}", def_text, count=1)
cases.append(("pins", f"pin {signal} moved by 48 nm", write("pins.def", pin_text), arguments.netlist, {}))

# ---- chain 1 behind chain 0 ------------------------------------------------------------
instances = read_netlist(arguments.netlist)
loads = {}
for name, (master, connections) in instances.items():
    for pin, net in connections.items():
        loads.setdefault(net, []).append((name, pin))


def chain(port):
    members, net = [], port
    while True:
        step = [(name, pin) for name, pin in loads.get(net, [])
                if (instances[name][0].startswith("SDF") and pin == "SI")
                or (instances[name][0].startswith(("BUF", "HB", "INV")) and pin == "A")]
        if not step:
            return members
        name, pin = step[0]
        if pin == "SI":
            members.append(name)
            net = instances[name][1]["QN"]
        else:
            net = instances[name][1]["Y"]


last = chain("scan_in[0]")[-1]
first = chain("scan_in[1]")[0]
block = re.search(rf"\\?{re.escape(first)}\s*\(.*?\);", netlist_text, re.S)
joined = block.group(0).replace(f".SI({instances[first][1]['SI']})", f".SI({instances[last][1]['QN']})")
chain_text = netlist_text.replace(block.group(0), joined)
cases.append(("chains", "chain 1 stitched behind chain 0", arguments.def_file, write("chains.v", chain_text), {}))

# ---- verdicts ------------------------------------------------------------------
caught = 0
for check, text, def_file, netlist, replace in cases:
    if replace:
        calibrated = run(arguments.def_file, arguments.netlist, replace)
        if " pass " not in calibrated[check]:
            print(f"{check}: the clean input fails with {replace}: {calibrated[check]}")
            continue
    line = run(def_file, netlist, replace).get(check, "no verdict")
    if " FAIL " in line:
        caught += 1
        print(f"{text}: failed as expected ({line.split('FAIL', 1)[1].strip()})")
    else:
        print(f"{text}: NOT caught ({line})")
print(f"eco-check-selftest: {caught} of {len(cases)} bad inputs failed as expected")
sys.exit(0 if caught == len(cases) else 1)

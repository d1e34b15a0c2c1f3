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
from check_eco import read_def, read_netlist, read_spare_map, spare_usage  # noqa: E402
from spare_map import OUTPUT_PINS, PHYSICAL, is_spare, read_layout  # noqa: E402

parser = argparse.ArgumentParser(description="Bad inputs that each eco check must fail")
parser.add_argument("--out", required=True)
parser.add_argument("--base-def", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the check's command")
arguments = parser.parse_args()
command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
metal_only = "--metal-only" in command
os.makedirs(arguments.out, exist_ok=True)


def run(def_file, netlist, replace=None):
    words = list(command)
    for option, value in (replace or {}).items():
        words[words.index(option) + 1] = str(value)
    words += ["--base-def", arguments.base_def, "--def", def_file, "--netlist", netlist, "--lef", arguments.lef]
    result = subprocess.run(words, capture_output=True, text=True, timeout=1200)
    lines = {line.split()[0]: line for line in result.stdout.splitlines() if line.strip()}
    return lines, result.returncode


def write(name, text):
    path = os.path.join(arguments.out, name)
    with open(path, "w") as stream:
        stream.write(text)
    return path


with open(arguments.def_file) as stream:
    def_text = stream.read()
with open(arguments.netlist) as stream:
    netlist_text = stream.read()
eco, pins, _, _ = read_def(arguments.def_file)

clean, code = run(arguments.def_file, arguments.netlist)
for line in clean.values():
    print(f"  clean: {line}")
if code != 0 or any(" FAIL " in line for line in clean.values()):
    sys.exit("eco-check-selftest: the clean input does not pass")

# Each case names its check, the inputs, the options it replaces, whether the
# clean input must pass that check with the same options, and the test on the
# check's line (a FAIL unless told).
cases = []


def failed(line):
    return " FAIL " in line


def case(check, text, def_file, netlist=arguments.netlist, replace=None, calibrate=True, expect=failed):
    cases.append((check, text, def_file, netlist, replace or {}, calibrate, expect))


# ---- DEF edits ---------------------------------------------------------------
PLAIN = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")


def detach(text, instance, pin):
    pattern = re.compile(rf" \( \\?{re.escape(instance)} {re.escape(pin)} \)")
    if len(pattern.findall(text)) != 1:
        sys.exit(f"eco-check-selftest: ( {instance} {pin} ) is not on exactly one net")
    return pattern.sub("", text, count=1)


def attach(text, net, instance, pin):
    pattern = re.compile(rf"^(\s*- \\?{re.escape(net)})( |$)", re.M)
    if not pattern.search(text):
        sys.exit(f"eco-check-selftest: no net {net}")
    return pattern.sub(lambda match: f"{match.group(1)} ( {instance} {pin} ){match.group(2)}", text, count=1)


def add_net(text, net, connections):
    entry = f"    - {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in connections) + " + USE SIGNAL ;"
    text = text.replace("\nEND NETS", f"\n{entry}\nEND NETS", 1)
    return recount(text, "NETS", 1)


def recount(text, section, change):
    count = int(re.search(rf"^{section} (\d+) ;", text, re.M).group(1))
    return re.sub(rf"^{section} \d+ ;", f"{section} {count + change} ;", text, count=1, flags=re.M)


# ---- full-layer eco ----------------------------------------------------------
if not metal_only:
    base, _, _, _ = read_def(arguments.base_def)
    flops = int(re.search(r"(\d+) flip-flops added", clean["flops"]).group(1))

    # 401 base cells moved by one site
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
    case("moved", "401 base cells moved by one site", write("moved.def", "\n".join(lines)))

    # one more flip-flop
    match = re.search(r"^(\s*- )(\S+)( SDFH\S+ [^\n]*;)$", def_text, re.M)
    flop_text = def_text.replace(match.group(0), f"{match.group(0)}\n{match.group(1)}selftest_flop{match.group(3)}", 1)
    case("flops", "a flip-flop more than the patch adds", write("flops.def", flop_text), replace={"--flops": flops})

# ---- metal-only eco ----------------------------------------------------------
if metal_only:
    spare_map = command[command.index("--spare-map") + 1]
    spares = read_spare_map(spare_map)
    _, _, base_nets = read_layout(arguments.base_def, is_spare)
    _, eco_cells, all_nets = read_layout(arguments.def_file, lambda name: True)
    eco_nets = {net: connections for net, connections in all_nets.items()
                if any(is_spare(instance) for instance, _ in connections)}
    usage = spare_usage(spares, base_nets, eco_nets)
    used_gates = int(re.search(r"(\d+) of \d+ spare gates used", clean["spares"]).group(1))
    used_flops = int(re.search(r"(\d+) of \d+ spare flip-flops used", clean["spares"]).group(1))

    # The cases take an unused spare gate whose output is Y and an unused
    # spare flip-flop, two plain signal nets and an input pin of a plain
    # cell as the patch's load.
    unused = {kind: sorted(name for name, row in spares.items() if row["kind"] == kind and name in usage
                           and not usage[name]["left"] and not usage[name]["gained"]
                           and not row["master"].startswith(("FA", "HA", "ICG")))
              for kind in ("gate", "flop")}
    if not unused["gate"] or not unused["flop"]:
        sys.exit("eco-check-selftest: the eco leaves no spare gate or no spare flip-flop unused")
    gate, flop = unused["gate"][0], unused["flop"][0]
    gate_pins = {pin: net for net, connections in eco_nets.items() for instance, pin in connections if instance == gate}
    flop_pins = {pin: net for net, connections in eco_nets.items() for instance, pin in connections if instance == flop}
    gate_input = sorted(pin for pin in gate_pins if pin not in OUTPUT_PINS)[0]

    signals = [net for net, connections in sorted(all_nets.items())
               if PLAIN.match(net) and net not in eco_nets and len(connections) > 1
               and all(PLAIN.match(instance) for instance, _ in connections)]
    source, other = signals[0], signals[1]
    load = next((instance, pin) for net in signals[2:] for instance, pin in all_nets[net]
                if pin not in OUTPUT_PINS and not is_spare(instance))

    # a base cell moved by one site
    site = int(re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ", def_text, re.M).group(1))
    moved = next(name for name, cell in sorted(eco_cells.items())
                 if PLAIN.match(name) and cell[1] is not None and not PHYSICAL.match(cell[0]) and not is_spare(name))
    pattern = re.compile(rf"^(\s*- {re.escape(moved)} \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( )", re.M)
    moved_text = pattern.sub(lambda match: f"{match.group(1)}{int(match.group(2)) + site}{match.group(3)}", def_text,
                             count=1)
    case("base", f"base cell {moved} moved by one site", write("base_moved.def", moved_text))

    # a filler cell removed
    filler = re.search(r"^\s*- (FILLER\S*) FILLER\S* [^\n]*;\n", def_text, re.M)
    filler_text = recount(def_text.replace(filler.group(0), "", 1), "COMPONENTS", -1)
    case("base", f"filler cell {filler.group(1)} removed", write("base_filler.def", filler_text))

    # a spare gate wired into the patch
    def counted(line):
        found = re.search(r"(\d+) of \d+ spare gates used", line)
        return bool(found) and int(found.group(1)) == used_gates + 1 and f" {spares[gate]['master']} " in line

    patched = attach(detach(def_text, gate, gate_input), source, gate, gate_input)
    patched = add_net(detach(patched, *load), "selftest_patch", [(gate, "Y"), load])
    case("spares", f"{gate}/{gate_input} on {source}, its output driving {load[0]}/{load[1]}",
         write("spares_count.def", patched), expect=counted)

    # a spare flip-flop more than the patch's registers
    flop_text = attach(detach(def_text, flop, "D"), source, flop, "D")
    case("flops", f"{flop}/D on {source} with {used_flops} new registers", write("flops_spare.def", flop_text),
         replace={"--new-registers": used_flops})

    # a used spare flip-flop off its clock leaf
    leaf_text = attach(detach(flop_text, flop, "CLK"), other, flop, "CLK")
    case("leaves", f"{flop}/CLK moved from {flop_pins['CLK']} to {other}", write("leaves.def", leaf_text),
         replace={"--new-registers": used_flops + 1})

    # spare outputs driving with tied inputs, and spare inputs driving nothing
    constant_text = add_net(detach(def_text, *load), "selftest_patch", [(gate, "Y"), load])
    case("wiring", f"{gate} driving {load[0]}/{load[1]} with its inputs tied", write("wiring_tied.def", constant_text))
    half_text = attach(detach(def_text, gate, gate_input), source, gate, gate_input)
    case("wiring", f"{gate}/{gate_input} on {source}, its output open", write("wiring_open.def", half_text))

    # a spare map of another base
    lines = open(spare_map).read().split("\n")
    header = lines[0].split("\t")
    for index, line in enumerate(lines):
        words = line.split("\t")
        if words[0] == gate:
            words[header.index("tie_nets")] = "spare_selftest_tie0"
            lines[index] = "\t".join(words)
    case("spares", f"a map that ties {gate} to spare_selftest_tie0", arguments.def_file,
         replace={"--spare-map": write("spares.tsv", "\n".join(lines))}, calibrate=False)

# ---- a pin 48 nm off ---------------------------------------------------------
signal = sorted(name for name in pins if name not in ("VDD", "VSS"))[0]
pattern = re.compile(rf"(- {re.escape(signal)} \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))", re.S)
pin_text = pattern.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + 48}{m.group(3)}", def_text, count=1)
case("pins", f"pin {signal} moved by 48 nm", write("pins.def", pin_text))

# ---- chain 1 behind chain 0 --------------------------------------------------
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
case("chains", "chain 1 stitched behind chain 0", arguments.def_file, write("chains.v", chain_text))

# ---- verdicts ----------------------------------------------------------------
caught = 0
for check, text, def_file, netlist, replace, calibrate, expect in cases:
    if replace and calibrate:
        calibrated, _ = run(arguments.def_file, arguments.netlist, replace)
        if " pass " not in calibrated.get(check, "no verdict"):
            print(f"{check}: the clean input fails with {replace}: {calibrated.get(check, 'no verdict')}")
            continue
    line = run(def_file, netlist, replace)[0].get(check, "no verdict")
    if expect(line):
        caught += 1
        print(f"{text}: {'failed' if expect is failed else 'shown'} as expected ({line.split(None, 2)[2]})")
    else:
        print(f"{text}: NOT caught ({line})")
print(f"eco-check-selftest: {caught} of {len(cases)} bad inputs {'caught' if metal_only else 'failed as expected'}")
sys.exit(0 if caught == len(cases) else 1)

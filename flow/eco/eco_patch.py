#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : changed register cones, as edits of the routed netlist
# ============================================================================
import argparse
import os
import re
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import (Library, Patterns, Signatures, library_files, parse_verilog, prove_pairs,  # noqa: E402
                     read_layout_dump, read_verilog, simulate_all, topological_nets)

parser = argparse.ArgumentParser(description="Changed register cones as edits of the routed netlist")
parser.add_argument("--base", required=True, help="synthesized netlist of the base revision")
parser.add_argument("--eco", required=True, help="synthesized netlist of the eco revision")
parser.add_argument("--layout", required=True, help="connectivity dump of the routed base database")
parser.add_argument("--top", required=True)
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
parser.add_argument("--scan-twins", default="", help="pairs of flip-flop and scan twin base names")
parser.add_argument("--scan-outputs", default="", help="output ports that the scan chains drive in the layout")
parser.add_argument("--tcl", required=True, help="edits, as Tcl lists")
parser.add_argument("--report", required=True)
parser.add_argument("--keep-base", action="store_true",
                    help="metal-only: no base cell is removed, registers that the eco netlist lacks included")
parser.add_argument("--spare-prefix", default="spare_", help="cells of this prefix are spares, never reused")
parser.add_argument("--rebuilt-inputs", nargs="*", default=[],
                    help="inputs of the changed instance whose cones are built anew from the eco netlist")
parser.add_argument("--changed-instance", default="",
                    help="kept instance whose changed outputs are rebuilt and rewired where they leave it")
arguments = parser.parse_args()
started = time.time()
report_lines = []


def note(text):
    report_lines.append(text)
    print(text, flush=True)


library = Library(*library_files(arguments.platform))
base = read_verilog(arguments.base, arguments.top, library)
eco = read_verilog(arguments.eco, arguments.top, library)
layout = read_layout_dump(arguments.layout, library)
original = {name: (master, dict(pins)) for name, (master, pins) in layout.instances.items()}
patterns = Patterns()

base_signatures, eco_signatures = Signatures(base), Signatures(eco)
base_order = topological_nets(base, base_signatures)
eco_order = topological_nets(eco, eco_signatures)


def simulate_references():
    global base_words, eco_words
    base_words = simulate_all(base, base_signatures, patterns, base_order)
    eco_words = simulate_all(eco, eco_signatures, patterns, eco_order)


def add_examples(examples):
    for values in examples.values():
        if values:
            patterns.add(values)
    simulate_references()


simulate_references()

# ---- changed registers ---------------------------------------------------------
# Each register, clock gate and macro input and each output port of the eco
# netlist is compared with the base netlist: first by the structure of its
# cone, then by simulation, and what simulation finds equal is proved.
base_points = base.endpoints()
eco_points = eco.endpoints()
new_points = sorted(key for key in eco_points if key not in base_points)
gone_points = sorted(key for key in base_points if key not in eco_points)
common = sorted(key for key in eco_points if key in base_points)
differing = [key for key in common if eco_signatures(eco_points[key]) != base_signatures(base_points[key])]
changed = [key for key in differing
           if eco_words[eco_signatures.source(eco_points[key])] != base_words[base_signatures.source(base_points[key])]]
undecided = [key for key in differing if key not in changed]
proved, examples = prove_pairs([(base, base_signatures, base_points[key], eco, eco_signatures, eco_points[key], False)
                                for key in undecided], counterexamples=len(undecided))
add_examples(examples)
changed += [key for index, key in enumerate(undecided) if index not in proved]
changed.sort()
note(f"endpoints {len(eco_points)}: {len(differing)} differ in structure, {len(changed)} in function "
     f"({len(undecided) - len(proved)} of them found by proof), {len(new_points)} new, {len(gone_points)} gone")

# ---- layout model --------------------------------------------------------------
# The routed netlist is edited here first; the database takes the result.
layout_points = layout.endpoints()
missing = [key for key in changed if key not in layout_points]
if missing:
    sys.exit(f"eco_patch: the layout lacks endpoints {missing[:5]}")

counters = {"net": 0, "cell": 0}
origins = {}


def new_net():
    counters["net"] += 1
    return f"eco_net_{counters['net']}"


def new_cell(master, pins, origin):
    counters["cell"] += 1
    name = f"eco_cell_{counters['cell']}"
    layout.instances[name] = (master, dict(pins))
    origins[name] = origin
    return name


twins = dict(zip(arguments.scan_twins.split()[0::2], arguments.scan_twins.split()[1::2]))
new_flops = {}
for flop in sorted({key[0] for key in new_points if key[0]}):
    master, pins = eco.instances[flop]
    cell = library.cell(master)
    base_name = re.sub(r"_ASAP7_75t_\w+$", "", master)
    if base_name not in twins:
        sys.exit(f"eco_patch: no scan twin for {master}")
    clock = ""
    for pin, net in pins.items():
        if pin in cell.clocks:
            driver = eco.driver.get(net)
            clock = driver[1] if driver and driver[0] == "" else (driver[0] if driver else "")
    outputs = {pin: new_net() for pin in cell.outputs if pin in pins}
    layout.instances[flop] = (twins[base_name] + master[len(base_name):], dict(outputs))
    new_flops[flop] = clock


def behind_port_buffer(net):
    """An input port's logic hangs behind its port buffer, never on the port."""
    while True:
        loads = layout.loads.get(net, [])
        if len(loads) != 1 or loads[0][0] == "" or layout.kind(loads[0][0]) != "buffer":
            return net
        master, pins = layout.instances[loads[0][0]]
        net = pins[library.cell(master).outputs[0]]


def refresh():
    global layout_signatures, layout_order, layout_words, by_signature, by_word, leaf_nets
    layout.finish(library)
    layout_signatures = Signatures(layout)
    layout_order = topological_nets(layout, layout_signatures)
    layout_words = simulate_all(layout, layout_signatures, patterns, layout_order)
    by_signature, by_word, leaf_nets = {}, {}, {}
    for net in layout_order:
        if layout_signatures.source(net) != net or net not in layout.driver:
            continue
        if layout.driver[net][0].startswith(arguments.spare_prefix):
            continue
        leaf = layout_signatures.leaf(net)
        if leaf is not None:
            if leaf[0] == "register":
                leaf_nets[leaf] = net
            elif leaf[0] == "port":
                leaf_nets[leaf] = behind_port_buffer(net)
            continue
        by_signature.setdefault(layout_signatures(net), net)
        group = by_word.setdefault(layout_words[net], [])
        if len(group) < 8:
            group.append(net)


rejected = set()
proved_pairs = set()
# The hold buffers between a rewired pin and its register carry the new
# function, so their nets serve no other eco net.
stale = set()


# While the outputs of a changed instance are rebuilt, its cones end at the
# nets that feed the instance in the layout (anchors), and reuse only nets of
# the instance itself or of the patch: a net of equal function elsewhere may
# come late.
anchors = {}
confine = None


def usable(target):
    if confine is None or target in anchors.values() or target.startswith("eco_net_"):
        return True
    driver = layout.driver.get(target)
    return bool(driver and driver[0].startswith(confine))


def plan(nets):
    """Eco nets to copy, and model nets that serve for the others."""
    to_copy, candidates, reused, seen = [], [], {}, set()
    stack = list(nets)
    while stack:
        net = eco_signatures.source(stack.pop())
        if net in seen:
            continue
        seen.add(net)
        if net in anchors:
            reused[net] = (anchors[net], False)
            continue
        leaf = eco_signatures.leaf(net)
        if leaf is not None:
            if leaf[0] == "const":
                to_copy.append(net)
            elif leaf in leaf_nets:
                reused[net] = (leaf_nets[leaf], False)
            else:
                sys.exit(f"eco_patch: no layout net for leaf {leaf}")
            continue
        signature = eco_signatures(net)
        if signature in by_signature and by_signature[signature] not in stale and usable(by_signature[signature]):
            reused[net] = (by_signature[signature], False)
            continue
        word = eco_words[net]
        found = None
        if word not in (0, patterns.mask):
            for inverted, key in ((False, word), (True, patterns.mask ^ word)):
                for target in by_word.get(key, []):
                    if (net, target, inverted) not in rejected and target not in stale and usable(target):
                        found = (target, inverted)
                        break
                if found:
                    break
        if found:
            reused[net] = found
            candidates.append((net, found[0], found[1]))
            continue
        to_copy.append(net)
        instance, _ = eco.driver[net]
        master, pins = eco.instances[instance]
        stack.extend(pins.get(name, "1'b0") for name in library.cell(master).inputs)
    return to_copy, candidates, reused


def build(nets):
    """Copies the eco cones of nets into the model; returns {eco net: model net}."""
    while True:
        to_copy, candidates, reused = plan(nets)
        unproved = [pair for pair in candidates if pair not in proved_pairs]
        if not unproved:
            break
        proved, _ = prove_pairs([(eco, eco_signatures, net, layout, layout_signatures, target, inverted)
                                 for net, target, inverted in unproved])
        for index, pair in enumerate(unproved):
            (proved_pairs if index in proved else rejected).add(pair)
    net_of = {net: new_net() for net in to_copy}
    inverted_of = {}
    for net, (target, inverted) in reused.items():
        if not inverted:
            net_of[net] = target
            continue
        if target not in inverted_of:
            inverted_of[target] = new_net()
            new_cell("INVx1_ASAP7_75t_R", {"A": target, "Y": inverted_of[target]}, "inverter")
        net_of[net] = inverted_of[target]
    copied = {}
    for net in to_copy:
        leaf = eco_signatures.leaf(net)
        if leaf is not None:
            master, pin = ("TIEHIx1_ASAP7_75t_R", "H") if leaf[1] == "1" else ("TIELOx1_ASAP7_75t_R", "L")
            new_cell(master, {pin: net_of[net]}, "tie")
            continue
        instance, pin = eco.driver[net]
        if instance in copied:
            layout.instances[copied[instance]][1][pin] = net_of[net]
            continue
        master, pins = eco.instances[instance]
        cell = library.cell(master)
        connections = {name: net_of[eco_signatures.source(pins.get(name, "1'b0"))] for name in cell.inputs}
        connections[pin] = net_of[net]
        copied[instance] = new_cell(master, connections, instance)
    # The new nets serve later cones by their eco structure
    for net in to_copy:
        by_signature[eco_signatures(net)] = net_of[net]
    for net, (target, inverted) in reused.items():
        if inverted:
            by_signature[eco_signatures(net)] = net_of[net]
    return {net: net_of[eco_signatures.source(net)] for net in nets}


# ---- rewiring ---------------------------------------------------------------------
# Each changed register, and each new flip-flop, takes its own eco cone at its
# input, ahead of the hold buffers in front of it. Copying the eco netlist's
# cones keeps its depth; rewiring points inside the routed cones were tried
# and gave paths through old and new logic 140 ps longer.
def point_net(key):
    instance, pin = key
    return layout.instances[instance][1][pin] if instance else layout.ports[pin][1]


def head_pin(key):
    instance, pin = key
    net = point_net(key)
    while True:
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "" or layout.kind(driver[0]) != "buffer":
            return instance, pin
        if len(layout.loads.get(net, [])) != 1:
            return instance, pin
        master, pins = layout.instances[driver[0]]
        input_pin = library.cell(master).inputs[0]
        instance, pin = driver[0], input_pin
        net = pins[input_pin]


def head_chain(key):
    """Outputs of the hold buffers between the rewired pin and the register."""
    head = head_pin(key)
    nets, net = [], point_net(key)
    while head[0] != key[0] and net in layout.driver:
        nets.append(net)
        instance = layout.driver[net][0]
        if instance == head[0]:
            break
        master, pins = layout.instances[instance]
        net = pins[library.cell(master).inputs[0]]
    return nets


# Clock gates are clocked near the root of the tree, about 110 ps before their
# registers, so their enables are the tightest paths, and those that read a
# port (with its budget of half the period) miss. Such an enable is split on
# its ports (at most two): the cone is copied once for each value of the
# ports, and the ports then choose between the copies through one AO22 each.
port_cones = {}


def ports_of(net):
    net = eco_signatures.source(net)
    if net in port_cones:
        return port_cones[net]
    stack, order = [net], []
    while stack:
        current = stack.pop()
        if current in port_cones:
            continue
        leaf = eco_signatures.leaf(current)
        if leaf is not None:
            port_cones[current] = frozenset([leaf]) if leaf[0] == "port" else frozenset()
            continue
        instance, _ = eco.driver[current]
        master, pins = eco.instances[instance]
        inputs = [eco_signatures.source(pins.get(name, "1'b0")) for name in library.cell(master).inputs]
        waiting = [source for source in inputs if source not in port_cones]
        if waiting:
            stack.append(current)
            stack.extend(waiting)
            continue
        port_cones[current] = frozenset().union(*[port_cones[source] for source in inputs])
    return port_cones[net]


cofactors = {}
ties = {}


def cofactor(net, values):
    """Model net of an eco net with the ports in values held at 0 or 1."""
    net = eco_signatures.source(net)
    held = {leaf: value for leaf, value in values.items() if leaf in ports_of(net)}
    if not held:
        return build([net])[net]
    key = (net, frozenset(held.items()))
    if key in cofactors:
        return cofactors[key]
    leaf = eco_signatures.leaf(net)
    if leaf is not None:
        value = held[leaf]
        if value not in ties:
            ties[value] = new_net()
            new_cell("TIEHIx1_ASAP7_75t_R" if value else "TIELOx1_ASAP7_75t_R", {"H" if value else "L": ties[value]},
                     "tie")
        cofactors[key] = ties[value]
        return ties[value]
    instance, pin = eco.driver[net]
    master, pins = eco.instances[instance]
    cell = library.cell(master)
    connections = {name: cofactor(pins.get(name, "1'b0"), held) for name in cell.inputs}
    connections[pin] = new_net()
    new_cell(master, connections, f"{instance} with ports held")
    cofactors[key] = connections[pin]
    return cofactors[key]


def split_enable(partner):
    """The eco enable of partner, chosen by its ports last; None if it reads none."""
    eco_net = eco_signatures.source(eco_points[partner])
    ports = sorted(ports_of(eco_net))
    if not ports or len(ports) > 2:
        return None

    def choose(values, remaining):
        if not remaining:
            return cofactor(eco_net, values)
        port, rest = remaining[0], remaining[1:]
        high = choose({**values, port: 1}, rest)
        low = choose({**values, port: 0}, rest)
        net = leaf_nets[port]
        if port not in inverted_ports:
            inverted_ports[port] = new_net()
            new_cell("INVx1_ASAP7_75t_R", {"A": net, "Y": inverted_ports[port]}, "inverter")
        output = new_net()
        new_cell("AO22x1_ASAP7_75t_R", {"A1": net, "A2": high, "B1": inverted_ports[port], "B2": low, "Y": output},
                 f"choice by {port[1]}")
        return output

    return choose({}, ports)


inverted_ports = {}


def rewire(keys, followers):
    changed_keys = set(keys)
    for key in keys + sorted(key for key, partner in followers.items() if partner in changed_keys):
        instance, pin = head = head_pin(key)
        if instance == "":
            sys.exit(f"eco_patch: output port {pin} has no buffer to rewire")
        partner = followers.get(key, key)
        output = None
        if key[1] == "ENA" and layout.instances[key[0]][0].startswith("ICG"):
            output = split_enable(partner)
        stale.update(net for net in head_chain(key))
        target = eco_points[partner]
        layout.instances[instance][1][pin] = output or build([target])[target]
    for flop in new_flops:
        master, pins = layout.instances[flop]
        eco_master, eco_pins = eco.instances[flop]
        eco_cell = library.cell(eco_master)
        for pin, net in eco_pins.items():
            if pin not in eco_cell.clocks and pin not in eco_cell.outputs and pin not in pins:
                pins[pin] = build([net])[net]
    refresh()
    stale.clear()


# Clock gates that the tree builder cloned have no partner in the eco
# netlist. Each follows the endpoint whose cone, or else whose simulated
# function, it shares in the base; the proof below holds it to that partner.
refresh()
scan_outputs = re.compile(rf"^({arguments.scan_outputs})(\[\d+\])?$") if arguments.scan_outputs else None
gone_keys = set(gone_points)
by_cone = {}
for key in layout_points:
    if key in eco_points:
        net = point_net(key)
        by_cone.setdefault(layout_signatures(net), []).append(key)
        by_cone.setdefault(layout_words[layout_signatures.source(net)], []).append(key)
followers = {}
for key in layout_points:
    if key in eco_points or key in gone_keys or (key[0] == "" and scan_outputs and scan_outputs.match(key[1])):
        continue
    if key[0].startswith(arguments.spare_prefix):
        continue
    net = point_net(key)
    partners = by_cone.get(layout_signatures(net)) or by_cone.get(layout_words[layout_signatures.source(net)], [])
    # Among equal cones, the clone's name tells its original
    named = [partner for partner in partners if re.sub(r"[.\[\]]", "_", partner[0]) in key[0] and partner[1] == key[1]]
    if not partners:
        sys.exit(f"eco_patch: {key[0]}/{key[1]} has no partner in the eco netlist")
    followers[key] = (named or partners)[0]
note(f"{len(followers)} endpoints of cloned cells follow their originals")


# ---- changed outputs of a kept instance ------------------------------------------
# Where the base keeps the reworked unit as a module with every port, the logic
# behind its outputs already serves either revision. Each output whose function
# changed is built anew from the eco cone and takes over the readers outside
# the unit, and only the endpoints that still differ afterwards get cones of
# their own.
def port_bits(path, instance, direction="output"):
    modules = parse_verilog(path)
    for master, name, connections in modules[arguments.top].instances:
        if name != instance:
            continue
        child = modules[master]
        bits = {}
        for pin, nets in connections.items():
            if child.directions.get(pin, "input") != direction:
                continue
            for bit, net in zip(child.bits(pin), nets):
                bits[bit] = net
        return bits
    sys.exit(f"eco_patch: no instance {instance} in {path}")


def outside_loads(net, prefix):
    return [load for load in layout.loads.get(net, []) if not load[0].startswith(prefix)]


if arguments.changed_instance:
    prefix = arguments.changed_instance + "/"
    base_bits = port_bits(arguments.base, arguments.changed_instance)
    eco_bits = port_bits(arguments.eco, arguments.changed_instance)
    base_inputs = port_bits(arguments.base, arguments.changed_instance, "input")
    for bit, eco_input in port_bits(arguments.eco, arguments.changed_instance, "input").items():
        layout_input = base_inputs.get(bit)
        if any(bit.startswith(port + "[") or bit == port for port in arguments.rebuilt_inputs):
            continue
        if layout_input not in layout.driver and layout_input not in layout.ports:
            # Repair renamed the net: the instance's own readers still show it
            inside = [layout.instances[instance][1].get(pin) for instance, pin in base.loads.get(layout_input, [])
                      if instance.startswith(prefix) and instance in layout.instances]
            layout_input = next((net for net in inside if net in layout.driver), None)
        if layout_input is not None:
            anchors[eco_signatures.source(eco_input)] = layout_input
    confine = prefix
    note(f"{arguments.changed_instance}: {len(anchors)} inputs anchored on their layout nets")
    rebuilt = []
    for bit in sorted(eco_bits):
        eco_net = eco_signatures.source(eco_bits[bit])
        layout_net = base_bits.get(bit)
        base_net = base_signatures.source(layout_net)
        if base_words[base_net] == eco_words[eco_net]:
            proved, _ = prove_pairs([(eco, eco_signatures, eco_net, base, base_signatures, base_net, False)])
            if proved:
                continue

        # The readers outside the instance: those of the output's net where the
        # layout still has it, and the base netlist's readers that the layout
        # now feeds from another net of the same function, such as a copied
        # tie cell or the source of a removed buffer.
        readers = set()
        driver = layout.driver.get(layout_net)
        if driver is not None and driver[0].startswith(prefix):
            readers.update(outside_loads(layout_net, prefix))
        for instance, pin in base.loads.get(layout_net, []):
            if instance.startswith(prefix) or instance not in layout.instances:
                continue
            current = layout.instances[instance][1].get(pin)
            if current and layout_words[layout_signatures.source(current)] == base_words[base_net]:
                readers.add((instance, pin))
        if not readers:
            sys.exit(f"eco_patch: output {bit} of {arguments.changed_instance} has no readers in the layout")
        new = build([eco_net])[eco_net]
        for instance, pin in sorted(readers):
            if instance == "":
                sys.exit(f"eco_patch: output {bit} drives port {pin} straight")
            layout.instances[instance][1][pin] = new
        rebuilt.append(bit)
    anchors.clear()
    confine = None
    refresh()
    note(f"{arguments.changed_instance}: {len(rebuilt)} of {len(eco_bits)} outputs rebuilt ({', '.join(rebuilt)})")
    differing = [key for key in common
                 if key in layout_points and layout_signatures(point_net(key)) != eco_signatures(eco_points[key])
                 and not (key[0] == "" and scan_outputs and scan_outputs.match(key[1]))]
    still = [key for key in differing
             if layout_words[layout_signatures.source(point_net(key))] != eco_words[eco_signatures.source(eco_points[key])]]
    undecided = [key for key in differing if key not in still]
    proved, examples = prove_pairs([(layout, layout_signatures, point_net(key), eco, eco_signatures, eco_points[key], False)
                                    for key in undecided], counterexamples=len(undecided))
    add_examples(examples)
    refresh()
    still += [key for index, key in enumerate(undecided) if index not in proved]
    changed = sorted(still)
    note(f"{len(changed)} endpoints still differ after the rebuilt outputs")

rewire(changed, followers)


# ---- removed registers -----------------------------------------------------------
# A register that the eco netlist no longer has leaves the layout, and its
# scan chain closes over it. The proof below holds without it, so what still
# reads it takes a constant.
def chain_successor(net):
    """The scan input that the chain reaches from net, through the buffers and
    inverter pairs of the logic that the routed repair also uses."""
    stack, seen = [net], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in layout.loads.get(current, []):
            if instance == "":
                continue
            master, pins = layout.instances[instance]
            if pin == "SI" and master.startswith("SDF"):
                return instance, pin
            if master.startswith(("BUF", "HB", "INV")):
                stack.append(pins[library.cell(master).outputs[0]])
    return None


removed_flops = []
for flop in sorted({key[0] for key in gone_points if key[0] and not arguments.keep_base}):
    master, pins = layout.instances[flop]
    output = pins[library.cell(master).outputs[0]]
    successor = chain_successor(output)
    if successor is None:
        note(f"{flop} stays: no scan chain follows it")
        continue
    layout.instances[successor[0]][1][successor[1]] = pins["SI"]
    readers = [load for load in layout.loads.get(output, []) if load[0] not in ("", flop) and load != successor]
    if readers:
        tie = new_net()
        new_cell("TIELOx1_ASAP7_75t_R", {"L": tie}, f"constant for the readers of {flop}")
        for instance, pin in readers:
            layout.instances[instance][1][pin] = tie
    del layout.instances[flop]
    removed_flops.append(flop)
refresh()

# ---- proof -----------------------------------------------------------------------
# Every endpoint of the edited netlist is proved equal to the eco netlist's.
# The scan outputs are tied low in the netlists and driven by the chains in
# the layout; the chains are checked apart.
keys = sorted(key for key in eco_points if (key in layout_points or key[0] in new_flops)
              and not (key[0] == "" and scan_outputs and scan_outputs.match(key[1])))
keys += sorted(followers)
proved, _ = prove_pairs([(layout, layout_signatures, point_net(key), eco, eco_signatures,
                          eco_points[followers.get(key, key)], False) for key in keys])
failed = [key for index, key in enumerate(keys) if index not in proved]
note(f"proof: {len(keys) - len(failed)} of {len(keys)} endpoints equal to the eco netlist")
if failed:
    sys.exit(f"eco_patch: {len(failed)} endpoints differ from the eco netlist, such as {failed[:5]}")

# ---- sweep -------------------------------------------------------------------------
# A metal-only change leaves dead base cells in place.
swept = []
while not arguments.keep_base:
    dead = []
    for name, (master, pins) in layout.instances.items():
        cell = library.cell(master)
        if cell.kind not in ("logic", "buffer", "tie"):
            continue
        outputs = [pins[pin] for pin in cell.outputs if pin in pins]
        if outputs and all(not layout.loads.get(net) for net in outputs):
            dead.append(name)
    if not dead:
        break
    for name in dead:
        del layout.instances[name]
        if name in original:
            swept.append(name)
    layout.finish(library)

# ---- edits -------------------------------------------------------------------------
def odb(name):
    return layout.original.get(name, name)


def tcl_item(item):
    if isinstance(item, dict):
        item = [value for pair in item.items() for value in pair]
    if isinstance(item, (list, tuple)):
        return "{" + " ".join(tcl_item(part) for part in item) + "}"
    text = str(item)
    if not text:
        return "{}"
    if "{" in text or "}" in text or text.endswith("\\"):
        return '"' + re.sub(r'([\[\]$"\\{}])', r"\\\1", text) + '"'
    return "{" + text + "}"


added = sorted((name for name in layout.instances if name not in original), key=lambda name: (name in new_flops, name))
cells = [(name, layout.instances[name][0], {pin: odb(net) for pin, net in layout.instances[name][1].items()})
         for name in added if name not in new_flops]
flops = [(name, layout.instances[name][0], odb(new_flops[name]),
          {pin: odb(net) for pin, net in layout.instances[name][1].items()}) for name in added if name in new_flops]
rewired = []
for name, (master, pins) in sorted(layout.instances.items()):
    if name not in original:
        continue
    for pin, net in sorted(pins.items()):
        if original[name][1].get(pin) != net:
            rewired.append((odb(name), pin, odb(net)))
existing_nets = set(layout.original) | {net for _, pins in original.values() for net in pins.values()}
nets = sorted({net for _, pins in layout.instances.values() for net in pins.values()
               if net.startswith("eco_net_") and net not in existing_nets})
gone = removed_flops
with open(arguments.tcl, "w") as stream:
    stream.write(f"# written by flow/eco/eco_patch.py from {arguments.eco}\n")
    stream.write(f"set eco_nets {tcl_item(nets)}\n")
    stream.write(f"set eco_cells {tcl_item(cells)}\n")
    stream.write(f"set eco_flops {tcl_item(flops)}\n")
    stream.write(f"set eco_rewired {tcl_item(rewired)}\n")
    stream.write(f"set eco_swept {tcl_item([odb(name) for name in swept])}\n")
    stream.write(f"set eco_gone {tcl_item([odb(name) for name in gone])}\n")

gates = sum(1 for name in added if name not in new_flops and library.cell(layout.instances[name][0]).kind != "tie")
note(f"patch: {gates} gates, {len(cells) - gates} tie cells, {len(flops)} flip-flops, "
     f"{len(rewired)} pins rewired, {len(swept)} cells swept, in {time.time() - started:.0f} s")
note("")
note("changed registers and ports")
for key in changed:
    note(f"  {key[0] or 'port'}/{key[1]}")
for flop, master, clock, _ in flops:
    note(f"  {flop} new {master}, clock {clock}")
for name in gone:
    note(f"  {name} removed: not in the eco netlist")
note("")
note("new cells")
for name, master, pins in cells:
    note(f"  {name:<18} {master:<28} from {origins.get(name, '')}")
note("")
note("swept cells")
for name in swept:
    note(f"  {name:<40} {original[name][0]}")
with open(arguments.report, "w") as stream:
    stream.write("\n".join(report_lines) + "\n")

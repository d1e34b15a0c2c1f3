# ============================================================================
# netlist.py : gate netlists, cell functions and cone signatures
# ============================================================================
import gzip
import hashlib
import itertools
import os
import random
import re
import subprocess
import tempfile

# ---- cell library ----------------------------------------------------------
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def function_key(master):
    """Master name without size and Vt: NAND2x1p5_ASAP7_75t_SL gives NAND2."""
    base = VT_SUFFIX.sub("", master)
    match = re.match(r"^(.+?)x(p?\d.*)$", base)
    return match.group(1) if match else base


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clocks = set()
        self.functions = {}
        self.sequential = False
        self.macro = False
        self.physical = bool(PHYSICAL.match(name))
        self.groups = None
        self._compiled = {}

    @property
    def kind(self):
        if self.physical:
            return "physical"
        if self.macro or self.sequential:
            return "sequential"
        if len(self.outputs) == 1:
            function = self.functions.get(self.outputs[0])
            if function in ("0", "1"):
                return "tie"
            if len(self.inputs) == 1 and function is not None and function.strip("() ") == self.inputs[0]:
                return "buffer"
        return "logic"

    def compiled(self, pin):
        """Bit-parallel function of an output: f(*inputs in self.inputs order, mask)."""
        if pin not in self._compiled:
            expression = self.functions[pin].strip()
            if expression in ("0", "1"):
                python = "0" if expression == "0" else "mask"
            else:
                python = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                python = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda m: f"_{m.group(1)}", python)
            names = "".join(f"_{name}, " for name in self.inputs)
            self._compiled[pin] = eval(f"lambda {names}mask: ({python}) & mask")  # noqa: S307
        return self._compiled[pin]

    def evaluate(self, pin, values, mask):
        return self.compiled(pin)(*[values[name] for name in self.inputs], mask)

    def symmetry_groups(self):
        """Input pins that can be swapped without changing any output."""
        if self.groups is not None:
            return self.groups
        pins = self.inputs
        count = len(pins)
        if self.kind != "logic" or count > 8:
            self.groups = [[pin] for pin in pins]
            return self.groups
        rows = 1 << count
        mask = (1 << rows) - 1
        values = {}
        for index, pin in enumerate(pins):
            word = 0
            for row in range(rows):
                if row >> index & 1:
                    word |= 1 << row
            values[pin] = word
        tables = [self.evaluate(out, values, mask) for out in self.outputs]
        parent = list(range(count))

        def root(i):
            while parent[i] != i:
                i = parent[i]
            return i

        for i, j in itertools.combinations(range(count), 2):
            swapped = dict(values)
            swapped[pins[i]], swapped[pins[j]] = values[pins[j]], values[pins[i]]
            if all(self.evaluate(out, swapped, mask) == table for out, table in zip(self.outputs, tables)):
                parent[root(j)] = root(i)
        groups = {}
        for index, pin in enumerate(pins):
            groups.setdefault(root(index), []).append(pin)
        self.groups = list(groups.values())
        return self.groups


class Library:
    def __init__(self, liberty_files, lef_files):
        self.cells = {}
        for path in liberty_files:
            self._read_liberty(path)
        for path in lef_files:
            self._read_lef(path)

    def _read_liberty(self, path):
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        for line in liberty_text(path).splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\"\)]+)\"?\s*\)\s*\{", stripped)
            if match:
                cell = self.cells.setdefault(match.group(1), Cell(match.group(1)))
                cell_depth = depth
            match = re.match(r"pin\s*\(\s*\"?([^\"\)]+)\"?\s*\)\s*\{", stripped)
            if match and cell is not None:
                pin = match.group(1)
                pin_depth = depth
            if cell is not None:
                if re.match(r"(ff|latch|statetable)\s*\(", stripped) or "clock_gating_integrated_cell" in stripped:
                    cell.sequential = True
                if pin is not None:
                    match = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
                    if match:
                        target = cell.inputs if match.group(1) == "input" else cell.outputs
                        if pin not in target:
                            target.append(pin)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match:
                        cell.functions[pin] = match.group(1)
                    if re.match(r"clock\s*:\s*true", stripped):
                        cell.clocks.add(pin)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
        for cell in self.cells.values():
            for out in cell.outputs:
                function = cell.functions.get(out, "")
                if "IQ" in function or not function:
                    cell.sequential = True

    def _read_lef(self, path):
        cell = pin = None
        direction = use = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    cell = self.cells.setdefault(words[1], Cell(words[1]))
                    pins = []
                elif cell is None:
                    continue
                elif words[0] == "CLASS" and pin is None and words[1:2] == ["BLOCK"]:
                    cell.macro = True
                elif words[0] == "PIN" and len(words) > 1:
                    pin, direction, use = words[1], None, None
                elif pin is not None and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin is not None and words[0] == "USE":
                    use = words[1]
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        pins.append((pin, direction))
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == cell.name:
                    if cell.macro or (not cell.inputs and not cell.outputs):
                        cell.inputs = [name for name, way in pins if way != "OUTPUT"]
                        cell.outputs = [name for name, way in pins if way == "OUTPUT"]
                    cell = None

    def cell(self, master):
        if master in self.cells:
            return self.cells[master]
        return self.cells[VT_SUFFIX.sub("_ASAP7_75t_R", master)]


# ---- netlists ----------------------------------------------------------------
class Netlist:
    """Flat netlist: instances with master and pin nets, ports with direction."""

    def __init__(self):
        self.instances = {}
        self.ports = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name

    def finish(self, library):
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = library.cell(master)
            for pin, net in list(pins.items()):
                net = self.net(net)
                pins[pin] = net
                if pin in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for name, (direction, net) in self.ports.items():
            net = self.net(net)
            self.ports[name] = (direction, net)
            if direction == "input":
                self.driver[net] = ("", name)
            else:
                self.loads.setdefault(net, []).append(("", name))
        return self

    def kind(self, instance):
        return self.library.cell(self.instances[instance][0]).kind

    def endpoints(self):
        """Data inputs of registers, clock gates and macros, and output ports."""
        points = {}
        for name, (master, pins) in self.instances.items():
            cell = self.library.cell(master)
            if cell.kind != "sequential":
                continue
            for pin in cell.inputs:
                if pin in cell.clocks or (pin in ("SI", "SE") and master.startswith("SDF")):
                    continue
                if pin in pins:
                    points[(name, pin)] = pins[pin]
        for name, (direction, net) in self.ports.items():
            if direction == "output":
                points[("", name)] = net
        return points


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdBHD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return ["1'b1" if number >> bit & 1 else "1'b0" for bit in reversed(range(int(width)))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


def parse_verilog(path):
    with open(path) as stream:
        stream_tokens = list(tokens(stream.read()))
    modules = {}
    position = 0

    def peek():
        return stream_tokens[position] if position < len(stream_tokens) else ("end", "")

    def take(expected=None):
        nonlocal position
        token = stream_tokens[position]
        position += 1
        if expected is not None and token[1] != expected:
            raise ValueError(f"{path}: expected {expected}, found {token[1]}")
        return token

    def expression(module):
        kind, value = take()
        if value == "{":
            bits = []
            while True:
                bits += expression(module)
                if take()[1] == "}":
                    return bits
        if kind == "const":
            return constant_bits(value)
        if peek()[1] == "[":
            take("[")
            high = int(take()[1])
            if peek()[1] == ":":
                take(":")
                low = int(take()[1])
                take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    while position < len(stream_tokens):
        kind, value = take()
        if value != "module":
            continue
        module = modules.setdefault(take()[1], Module(stream_tokens[position - 1][1]))
        if peek()[1] == "(":
            take("(")
            while peek()[1] != ")":
                token = take()
                if token[0] == "name":
                    module.ports.append(token[1])
            take(")")
        take(";")
        while peek()[1] != "endmodule":
            kind, value = take()
            if value in ("input", "output", "inout", "wire"):
                bounds = None
                if peek()[1] == "[":
                    take("[")
                    high = int(take()[1])
                    take(":")
                    low = int(take()[1])
                    take("]")
                    bounds = (high, low)
                while True:
                    name = take()[1]
                    if bounds:
                        module.ranges[name] = bounds
                    if value != "wire":
                        module.directions[name] = value
                    if take()[1] == ";":
                        break
            elif value == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.assigns.append((left, right))
            elif kind == "name":
                master = value
                name = take()[1]
                take("(")
                connections = {}
                while peek()[1] != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    connections[pin] = expression(module) if peek()[1] != ")" else []
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((master, name, connections))
        take("endmodule")
    return modules


def flatten(modules, top):
    netlist = Netlist()

    def walk(module, prefix, bindings):
        def outer(bit):
            if bit.startswith("1'b"):
                return bit
            return bindings.get(bit, prefix + bit)

        for left, right in module.assigns:
            for target, source in zip(left, right):
                netlist.aliases[outer(target)] = outer(source)
        for master, name, connections in module.instances:
            if master in modules:
                child = modules[master]
                inner = {}
                for pin, bits in connections.items():
                    for bit, net in zip(child.bits(pin), bits):
                        inner[bit] = outer(net)
                walk(child, f"{prefix}{name}/", inner)
            else:
                pins = {}
                for pin, bits in connections.items():
                    if len(bits) == 1:
                        pins[pin] = outer(bits[0])
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = outer(bit)
                netlist.instances[prefix + name] = (master, pins)

    module = modules[top]
    walk(module, "", {})
    for name in module.ports:
        direction = module.directions.get(name, "input")
        for bit in module.bits(name):
            netlist.ports[bit] = (direction, bit)
    return netlist


def read_verilog(path, top, library):
    return flatten(parse_verilog(path), top).finish(library)


def read_layout_dump(path, library):
    """Connectivity written by the ECO script: INST name master x y, PIN name net,
    PORT name direction net. The database escapes brackets in names that came
    from escaped identifiers; names are kept without the escapes, and
    netlist.original gives them back."""
    netlist = Netlist()
    netlist.places = {}
    netlist.original = {}

    def plain(name):
        if "\\" not in name:
            return name
        text = name.replace("\\", "")
        netlist.original[text] = name
        return text

    current = None
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "INST":
                current = plain(fields[1])
                netlist.instances[current] = (fields[2], {})
                netlist.places[current] = (int(fields[3]), int(fields[4]))
            elif fields[0] == "PIN":
                netlist.instances[current][1][fields[1]] = plain(fields[2])
            elif fields[0] == "PORT":
                netlist.ports[plain(fields[1])] = (fields[2], plain(fields[3]))
    return netlist.finish(library)


# ---- cone signatures ---------------------------------------------------------
class Signatures:
    """Hash of the logic cone behind each net, through buffers, with the inputs
    of symmetric pins sorted. Registers, macros, ports and constants are leaves."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net):
        if net in ("1'b0", "1'b1"):
            return ("const", net[-1])
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("open", net)
        instance, pin = driver
        if instance == "":
            return ("port", pin)
        kind = self.netlist.kind(instance)
        if kind == "sequential":
            return ("register", instance, pin)
        if kind == "tie":
            cell = self.netlist.library.cell(self.netlist.instances[instance][0])
            return ("const", cell.functions[pin])
        return None

    def source(self, net):
        """The net behind any buffers that drive this one."""
        while True:
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] == "" or self.netlist.kind(driver[0]) != "buffer":
                return net
            master, pins = self.netlist.instances[driver[0]]
            cell = self.netlist.library.cell(master)
            net = pins[cell.inputs[0]]

    def __call__(self, net):
        net = self.source(net)
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[instance]
            cell = self.netlist.library.cell(master)
            inputs = {name: self.source(pins.get(name, "1'b0")) for name in cell.inputs}
            waiting = [source for source in inputs.values() if source not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            parts = [function_key(master), pin]
            for group in cell.symmetry_groups():
                parts.append(",".join(sorted(self.memo[inputs[name]] for name in group)))
            self.memo[current] = hashlib.sha1("|".join(parts).encode()).hexdigest()
            stack.pop()
        return self.memo[net]


def library_files(platform_dir, vts=("R",)):
    liberty_dir = os.path.join(platform_dir, "lib", "NLDM")
    lef_dir = os.path.join(platform_dir, "lef")
    liberty = []
    for vt in vts:
        tag = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[vt]
        liberty.append(os.path.join(liberty_dir, f"asap7sc7p5t_SEQ_{tag}_SS_nldm_220123.lib"))
        for group in ("AO", "OA", "SIMPLE"):
            liberty.append(os.path.join(liberty_dir, f"asap7sc7p5t_{group}_{tag}_SS_nldm_211120.lib.gz"))
        liberty.append(os.path.join(liberty_dir, f"asap7sc7p5t_INVBUF_{tag}_SS_nldm_220122.lib.gz"))
    liberty.append(os.path.join(liberty_dir, "fakeram_256x128.lib"))
    lef = [os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"), os.path.join(lef_dir, "fakeram_256x128.lef")]
    return liberty, lef


# ---- simulation --------------------------------------------------------------
class Patterns:
    """Random values of the leaves (registers, macros, ports), one bit a pattern.
    A third of the first patterns are uniform; the others start from all zeros
    or all ones and flip a few leaves, so that wide compares also come out
    equal. Counterexamples of proofs are added as further patterns."""

    def __init__(self, width=3072, seed=7):
        self.generator = random.Random(seed)
        self.width = width
        self.words = {}
        self.extra = []

    def _fresh(self):
        part = self.width // 3
        word = self.generator.getrandbits(part)
        for index, ones in ((1, False), (2, True)):
            flips = self.generator.getrandbits(part)
            for _ in range(3 + index):
                flips &= self.generator.getrandbits(part)
            word |= ((~flips if ones else flips) & ((1 << part) - 1)) << (index * part)
        return word

    @property
    def mask(self):
        return (1 << (self.width + len(self.extra))) - 1

    def word(self, leaf):
        if leaf[0] == "const":
            return self.mask if leaf[1] == "1" else 0
        if leaf not in self.words:
            word = self._fresh()
            for index, values in enumerate(self.extra):
                bit = values.get(leaf, self.generator.getrandbits(1))
                word |= bit << (self.width + index)
            self.words[leaf] = word
        return self.words[leaf]

    def add(self, values):
        """values: {leaf: 0 or 1}; leaves not named take random values."""
        index = self.width + len(self.extra)
        self.extra.append(values)
        for leaf in self.words:
            bit = values.get(leaf, self.generator.getrandbits(1))
            self.words[leaf] |= bit << index


def topological_nets(netlist, signatures):
    """Nets in an order where every gate's inputs come before its output."""
    order, state = [], {}
    starts = list(netlist.driver) + [net for _, pins in netlist.instances.values() for net in pins.values()]
    for start in starts:
        if start in state:
            continue
        stack = [(start, False)]
        while stack:
            net, done = stack.pop()
            if done:
                order.append(net)
                continue
            if net in state:
                continue
            state[net] = True
            stack.append((net, True))
            if signatures.leaf(net) is not None:
                continue
            instance, _ = netlist.driver[net]
            master, pins = netlist.instances[instance]
            for name in netlist.library.cell(master).inputs:
                source = pins.get(name, "1'b0")
                if source not in state:
                    stack.append((source, False))
    return order


def simulate_all(netlist, signatures, patterns, order=None):
    words = {}
    mask = patterns.mask
    for net in order or topological_nets(netlist, signatures):
        leaf = signatures.leaf(net)
        if leaf is not None:
            words[net] = patterns.word(leaf)
            continue
        instance, pin = netlist.driver[net]
        master, pins = netlist.instances[instance]
        cell = netlist.library.cell(master)
        words[net] = cell.compiled(pin)(*[words[pins.get(name, "1'b0")] for name in cell.inputs], mask)
    return words


# ---- proofs --------------------------------------------------------------------
def leaf_name(leaf):
    return "L_" + hashlib.sha1(repr(leaf).encode()).hexdigest()[:16]


class Miter:
    """Cones of two netlists in one BLIF model on shared leaf inputs, with an
    output for each pair that is 1 where the pair differs."""

    def __init__(self):
        self.nodes = {}
        self.done = set()
        self.lines = []
        self.inputs = {}
        self.outputs = []

    def node(self, prefix, net):
        return self.nodes.setdefault((prefix, net), f"{prefix}{len(self.nodes)}")

    def cone(self, netlist, signatures, net, prefix):
        stack = [net]
        while stack:
            net = stack.pop()
            if (prefix, net) in self.done:
                continue
            self.done.add((prefix, net))
            node = self.node(prefix, net)
            leaf = signatures.leaf(net)
            if leaf is not None:
                if leaf[0] == "const":
                    self.lines.append(f".names {node}\n{'1' if leaf[1] == '1' else ''}\n")
                else:
                    self.inputs[leaf_name(leaf)] = leaf
                    self.lines.append(f".names {leaf_name(leaf)} {node}\n1 1\n")
                continue
            instance, pin = netlist.driver[net]
            master, pins = netlist.instances[instance]
            cell = netlist.library.cell(master)
            sources = [pins.get(name, "1'b0") for name in cell.inputs]
            function = cell.compiled(pin)
            rows = []
            for row in range(1 << len(sources)):
                bits = [row >> index & 1 for index in range(len(sources))]
                if function(*bits, 1):
                    rows.append("".join(str(bit) for bit in bits) + " 1")
            self.lines.append(f".names {' '.join(self.node(prefix, source) for source in sources)} {node}\n"
                              + "\n".join(rows) + "\n")
            stack.extend(sources)

    def compare(self, first, second, inverted=False):
        output = f"d{len(self.outputs)}"
        self.outputs.append(output)
        table = "11 1\n00 1" if inverted else "10 1\n01 1"
        self.lines.append(f".names {first} {second} {output}\n{table}\n")

    def text(self):
        return (".model miter\n.inputs " + " ".join(sorted(self.inputs)) + "\n.outputs " + " ".join(self.outputs)
                + "\n" + "".join(self.lines) + ".end\n")


def prove_pairs(pairs, counterexamples=0, abc="yosys-abc"):
    """pairs: (netlist, signatures, net, netlist, signatures, net, inverted).
    Returns the indexes proved equal (or complementary) and, for up to
    counterexamples of the others, {index: {leaf: value}}."""
    if not pairs:
        return set(), {}
    miter = Miter()
    for first, first_signatures, first_net, second, second_signatures, second_net, inverted in pairs:
        miter.cone(first, first_signatures, first_net, "a")
        miter.cone(second, second_signatures, second_net, "b")
        miter.compare(miter.node("a", first_net), miter.node("b", second_net), inverted)
    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, "miter.blif")
        result = os.path.join(folder, "result.blif")
        with open(source, "w") as stream:
            stream.write(miter.text())
        subprocess.run([abc, "-c", f"read_blif {source}; strash; fraig -C 2000; &get -n; &sat -a -z -C 100000; "
                        f"&put; write_blif {result}"], check=True, capture_output=True, text=True, timeout=3600)
        with open(result) as stream:
            blocks = stream.read().split(".names ")[1:]
        # A proved output is left as a constant 0: no inputs, and no row or a 0 row
        constant = set()
        for block in blocks:
            lines = block.strip().splitlines()
            signals = lines[0].split()
            rows = [line.strip() for line in lines[1:] if not line.startswith(".")]
            if len(signals) == 1 and all(row == "0" for row in rows):
                constant.add(signals[0])
        proved = {index for index in range(len(pairs)) if f"d{index}" in constant}
        examples = {}
        failed = [index for index in range(len(pairs)) if index not in proved][:counterexamples]
        if failed:
            script = [f"read_blif {source}", "strash", "backup"]
            for index in failed:
                script += [f"cone -O {index}", "sat", f"write_cex -n {folder}/cex{index}.txt", "restore"]
            subprocess.run([abc, "-c", "; ".join(script)], check=True, capture_output=True, text=True, timeout=3600)
            for index in failed:
                path = f"{folder}/cex{index}.txt"
                if not os.path.exists(path):
                    continue
                values = {}
                with open(path) as stream:
                    for line in stream:
                        if "=" in line:
                            name, value = line.strip().split("=")
                            if name in miter.inputs and value in ("0", "1"):
                                values[miter.inputs[name]] = int(value)
                examples[index] = values
    return proved, examples

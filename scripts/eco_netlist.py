import gzip
import hashlib
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import defdb  # noqa: E402


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def def_name(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


# cell library

class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.kind = "box"
        self.functions = {}
        self.clock = None
        self.data = None
        self.state_inverted = False
        self.asynchronous = []
        self.trees = {}


def _tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)


def parse_function(text):
    # trees of ("var", pin), ("const", bit), ("not", tree), and ("and" | "or" | "xor", [trees])
    tokens = _tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def chain(operator, operand, separators, stops):
        terms = [operand()]
        while peek() is not None and peek() not in stops:
            if peek() in separators:
                take()
            elif separators != ("*", "&"):
                break
            terms.append(operand())
        return terms[0] if len(terms) == 1 else (operator, terms)

    def disjunction():
        return chain("or", exclusive, ("+", "|"), (")",))

    def exclusive():
        return chain("xor", conjunction, ("^",), (")", "+", "|"))

    def conjunction():
        return chain("and", unary, ("*", "&"), (")", "+", "|", "^"))

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError("unbalanced function %r" % text)
        elif token in ("0", "1"):
            value = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            value = ("var", token)
        else:
            raise ValueError("bad token %r in function %r" % (token, text))
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    tree = disjunction()
    if position != len(tokens):
        raise ValueError("trailing tokens in function %r" % text)
    return tree


def substitute(tree, replacements):
    kind = tree[0]
    if kind == "var":
        return replacements.get(tree[1], tree)
    if kind == "const":
        return tree
    if kind == "not":
        return ("not", substitute(tree[1], replacements))
    return (kind, [substitute(term, replacements) for term in tree[1]])


def python_of(tree):
    kind = tree[0]
    if kind == "var":
        return "v_" + tree[1]
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return "(M ^ %s)" % python_of(tree[1])
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_of(term) for term in tree[1]) + ")"


def evaluate(tree, values, mask):
    arguments = sorted(values)
    function = eval("lambda M, %s: %s" % (", ".join("v_" + name for name in arguments), python_of(tree)))
    return function(mask, *[values[name] for name in arguments])


def _group(chunk, keyword):
    match = re.search(r"\b%s\s*\(([^)]*)\)\s*\{([^{}]*)\}" % keyword, chunk)
    return match


def read_liberty(paths, wanted):
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text, re.M)]
        for index, match in enumerate(starts):
            name = match.group(1)
            if name not in wanted or name in found:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            found[name] = text[match.end():end]
    library = {}
    for name, chunk in found.items():
        master = Master(name)
        pins = list(re.finditer(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", chunk))
        for index, match in enumerate(pins):
            end = pins[index + 1].start() if index + 1 < len(pins) else len(chunk)
            body = chunk[match.end():end]
            direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
            pin = match.group(1)
            if direction and direction.group(1) == "input":
                master.inputs.append(pin)
            elif direction and direction.group(1) == "output":
                master.outputs.append(pin)
                if function:
                    master.functions[pin] = function.group(1)
        flop = _group(chunk, "ff")
        if "clock_gating_integrated_cell" in chunk:
            master.kind = "gate"
            master.trees = {"GCLK": ("and", [("var", "CLK"), ("or", [("var", "ENA"), ("var", "SE")])])}
        elif flop:
            master.kind = "flop"
            state, state_inverse = [part.strip() for part in flop.group(1).split(",")]
            attributes = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", flop.group(2)))
            master.clock = attributes["clocked_on"].strip()
            next_state = parse_function(attributes["next_state"])
            names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", attributes["next_state"])))
            data = [pin for pin in names if pin not in ("SE", "SI")]
            if len(data) != 1:
                raise ValueError("%s: next state %r has no single data pin" % (name, attributes["next_state"]))
            master.data = data[0]
            master.state_inverted = evaluate(next_state, {pin: 0 for pin in names}, 1) == 1
            master.asynchronous = [pin for pin in master.inputs if pin not in (master.clock, master.data, "SE", "SI")]
            # outputs as functions of the register's own value (the data it took)
            register = ("not", ("var", "@")) if master.state_inverted else ("var", "@")
            master.trees = {pin: substitute(parse_function(function),
                                            {state: register, state_inverse: ("not", register)})
                            for pin, function in master.functions.items()}
        elif master.functions:
            master.kind = "logic"
            master.trees = {pin: parse_function(function) for pin, function in master.functions.items()}
        library[name] = master
    for name, master in library.items():
        if master.kind in ("logic", "gate"):
            arguments = ", ".join(["M"] + ["v_" + input_pin for input_pin in master.inputs])
            master.functions = {pin: eval("lambda %s: %s" % (arguments, python_of(tree)))
                                for pin, tree in master.trees.items()}
        elif master.kind == "flop":
            master.functions = {pin: eval("lambda M, v_0: %s" % python_of(tree).replace("v_@", "v_0"))
                                for pin, tree in master.trees.items()}
    return library


def read_lef_pins(paths):
    masters = defdb.read_lef_macros(paths)
    pins = {}
    for name, macro in masters.items():
        signal = {}
        for pin, entry in macro["pins"].items():
            if entry["use"] in ("POWER", "GROUND"):
                continue
            signal[pin] = entry["direction"]
        pins[name] = {"class": macro["class"], "pins": signal}
    return pins


# netlists

class Netlist:
    def __init__(self):
        self.cells = {}
        self.masters = {}
        self.ports = {}
        self.port_nets = {}
        self.places = {}
        self.raw = {}

    def add_cell(self, name, master, pins):
        self.cells[name] = pins
        self.masters[name] = master

    def copy(self):
        other = Netlist()
        other.cells = {name: dict(pins) for name, pins in self.cells.items()}
        other.masters = dict(self.masters)
        other.ports = dict(self.ports)
        other.port_nets = dict(self.port_nets)
        other.places = self.places
        other.raw = self.raw
        return other

    def index(self, kit):
        self.drivers = {}
        self.loads = {}
        for port, direction in self.ports.items():
            net = self.port_nets.get(port)
            if net is None:
                continue
            if direction == "INPUT":
                self.drivers[net] = ("", port)
            else:
                self.loads.setdefault(net, []).append(("", port))
        for name, pins in self.cells.items():
            lef = kit.pins[self.masters[name]]["pins"]
            for pin, net in pins.items():
                if lef.get(pin) == "OUTPUT":
                    if net in self.drivers:
                        raise ValueError("net %s has two drivers: %s and %s/%s" % (net, self.drivers[net], name, pin))
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def read_def_netlist(path, kit):
    design = defdb.read_def(path)
    netlist = Netlist()
    for name, entry in design["components"].items():
        key = plain(name)
        netlist.raw[key] = name
        netlist.masters[key] = entry["cell"]
        netlist.cells[key] = {}
        netlist.places[key] = (entry["x"] or 0.0, entry["y"] or 0.0)
    for name, entry in design["pins"].items():
        if entry["use"] in ("POWER", "GROUND"):
            continue
        netlist.ports[plain(name)] = entry["direction"]
    for name, entry in design["nets"].items():
        net = plain(name)
        netlist.raw[net] = name
        for instance, pin in entry["connections"]:
            if instance == "PIN":
                netlist.port_nets[plain(pin)] = net
            else:
                netlist.cells[plain(instance)][plain(pin)] = net
    for name in list(netlist.cells):
        if not kit.pins[netlist.masters[name]]["pins"]:
            del netlist.cells[name]
            del netlist.masters[name]
    netlist.index(kit)
    return netlist


def _verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]"
    return re.findall(pattern, text)


def read_verilog_netlist(path, kit, top):
    with open(path) as handle:
        tokens = _verilog_tokens(handle.read())
    netlist = Netlist()
    ranges = {}
    position = 0
    constants = {}

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def bits(expression):
        result = []
        for item in expression:
            if isinstance(item, tuple):
                result.append("%s[%d]" % item)
            elif item.startswith("'"):
                result.append(item)
            elif item in ranges:
                high, low = ranges[item]
                step = -1 if high >= low else 1
                result.extend("%s[%d]" % (item, index) for index in range(high, low + step, step))
            else:
                result.append(item)
        return result

    def expression_at(start):
        index = start
        if tokens[index] == "{":
            parts = []
            index += 1
            while tokens[index] != "}":
                part, index = expression_at(index)
                parts.extend(part)
                if tokens[index] == ",":
                    index += 1
            return parts, index + 1
        token = tokens[index]
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            digits = digits.zfill(int(width))[-int(width):]
            return ["'" + digit for digit in digits], index + 1
        name = name_of(token)
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            high = int(tokens[index + 2])
            if tokens[index + 3] == ":":
                low = int(tokens[index + 4])
                step = -1 if high >= low else 1
                return [(name, bit) for bit in range(high, low + step, step)], index + 6
            return [(name, high)], index + 4
        return [name], index + 1

    while position < len(tokens):
        if tokens[position] == "module" and name_of(tokens[position + 1]) == top:
            break
        position += 1
    else:
        raise ValueError("module %s not found in %s" % (top, path))
    while tokens[position] != ";":
        position += 1
    position += 1
    while tokens[position] != "endmodule":
        token = tokens[position]
        if token in ("input", "output", "inout", "wire"):
            position += 1
            span = None
            if tokens[position] == "[":
                span = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while True:
                name = name_of(tokens[position])
                if span:
                    ranges[name] = span
                if token != "wire":
                    netlist.ports[name] = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[token]
                position += 1
                if tokens[position] == ";":
                    break
                position += 1
            position += 1
        elif token == "assign":
            target, position = expression_at(position + 1)
            source, position = expression_at(position + 1)
            for index, (left, right) in enumerate(zip(bits(target), bits(source))):
                netlist.add_cell("assign:%s" % left, "=", {"A": right, "Y": left})
            position += 1
        else:
            master = token
            instance = name_of(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    position += 1
                    continue
                expression, position = expression_at(position)
                position += 1
                connected = bits(expression)
                lef = kit.pins[master]["pins"]
                if pin in lef:
                    pins[pin] = connected[0]
                else:
                    width = len(connected)
                    for offset, net in enumerate(connected):
                        pins["%s[%d]" % (pin, width - 1 - offset)] = net
            position += 2
            netlist.add_cell(instance, master, pins)
    # ports are bits, each on the net of its own name
    for port in list(netlist.ports):
        direction = netlist.ports.pop(port)
        for bit in bits([port]):
            netlist.ports[bit] = direction
            netlist.port_nets[bit] = bit
    # constants become pseudo cells so that every net has a driver
    for name, pins in netlist.cells.items():
        for pin, net in pins.items():
            if net.startswith("'"):
                constants[net] = True
    for constant in constants:
        netlist.add_cell("const:" + constant, "'", {"Y": constant})
    netlist.index(kit)
    return netlist


class Kit:
    def __init__(self, lefs, libraries):
        self.pins = read_lef_pins(lefs)
        self.pins["="] = {"class": "CORE", "pins": {"A": "INPUT", "Y": "OUTPUT"}}
        self.pins["'"] = {"class": "CORE", "pins": {"Y": "OUTPUT"}}
        self.library_paths = libraries
        self.library = {}

    def load(self, masters):
        wanted = set(masters) - set(self.library) - {"=", "'"}
        self.library.update(read_liberty(self.library_paths, wanted))
        for master in wanted:
            if master not in self.library:
                entry = Master(master)
                entry.kind = "box" if self.pins[master]["pins"] else "physical"
                self.library[master] = entry
            entry = self.library[master]
            lef = self.pins[master]["pins"]
            if entry.kind in ("box", "physical"):
                entry.inputs = [pin for pin, direction in lef.items() if direction != "OUTPUT"]
                entry.outputs = [pin for pin, direction in lef.items() if direction == "OUTPUT"]
        buffer = Master("=")
        buffer.kind = "logic"
        buffer.inputs = ["A"]
        buffer.outputs = ["Y"]
        buffer.functions = {"Y": lambda M, v_A: v_A}
        buffer.trees = {"Y": ("var", "A")}
        self.library["="] = buffer
        constant = Master("'")
        constant.kind = "constant"
        constant.outputs = ["Y"]
        self.library["'"] = constant


# simulation

class Patterns:
    # the words are split into segments of different one-densities, so that wide comparisons and sparse
    # conditions are also reached. scan_en and scan_mode are 0 in the lower half (functional mode) and free in
    # the upper half. Counterexamples from the proofs are added above both halves, one bit each.
    densities = [(1, 2), (1, 2), (1, 4), (3, 4), (1, 16), (15, 16), (1, 2), (1, 2)]
    held = ("port:scan_en", "port:scan_mode")

    def __init__(self, segment_bits, seed):
        self.segment = segment_bits
        self.seed = seed
        self.half = segment_bits * len(self.densities)
        self.examples = []
        self.random = {}
        self.cache = {}
        self.resize()

    def resize(self):
        self.specified = {}
        for index, example in enumerate(self.examples):
            for name, bit in example.items():
                known, ones = self.specified.get(name, (0, 0))
                self.specified[name] = (known | 1 << index, ones | bit << index)
        self.width = 2 * self.half + len(self.examples)
        self.mask = (1 << self.width) - 1
        self.functional = (1 << self.half) - 1
        for index, example in enumerate(self.examples):
            if not any(example.get(name) for name in self.held):
                self.functional |= 1 << (2 * self.half + index)
        self.cache = {}

    def add(self, examples, variants=0):
        # each counterexample also comes back with some of its values flipped, which fills the region where the
        # two designs differ with patterns
        for number, example in enumerate(examples):
            self.examples.append(example)
            for variant in range(variants):
                stream = hashlib.shake_256(("%s:%d:%d:%d" % (self.seed, len(self.examples), number, variant)).encode())
                flips = stream.digest(len(example))
                self.examples.append({name: bit ^ (flips[index] < 16 and name not in self.held)
                                      for index, (name, bit) in enumerate(sorted(example.items()))})
        self.resize()

    def base(self, name):
        if name in self.random:
            return self.random[name]
        size = self.segment // 8
        stream = hashlib.shake_256(("%s:%s" % (self.seed, name)).encode()).digest(size * 2 * len(self.densities) * 4)
        words = [int.from_bytes(stream[index * size:(index + 1) * size], "little")
                 for index in range(2 * len(self.densities) * 4)]
        value = 0
        for half in range(2):
            for slot, (ones, total) in enumerate(self.densities):
                draws = words[(half * len(self.densities) + slot) * 4:(half * len(self.densities) + slot + 1) * 4]
                if total == 2:
                    segment = draws[0]
                elif total == 4:
                    segment = draws[0] & draws[1]
                else:
                    segment = draws[0] & draws[1] & draws[2] & draws[3]
                if ones * 2 > total:
                    segment ^= (1 << self.segment) - 1
                value |= segment << ((half * len(self.densities) + slot) * self.segment)
        if name in self.held:
            value &= ~((1 << self.half) - 1)
        self.random[name] = value
        return value

    def variable(self, name):
        if name in self.cache:
            return self.cache[name]
        value = self.base(name)
        if self.examples:
            count = len(self.examples)
            fill = 0
            if name not in self.held:
                stream = hashlib.shake_256(("%s:%s:examples" % (self.seed, name)).encode()).digest(count // 8 + 1)
                fill = int.from_bytes(stream, "little") & ((1 << count) - 1)
            known, ones = self.specified.get(name, (0, 0))
            value |= ((fill & ~known) | ones) << (2 * self.half)
        self.cache[name] = value
        return value


def register_key(name):
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", name)


def simulate(netlist, kit, patterns, rename=None):
    rename = rename or {}
    mask = patterns.mask
    library = kit.library
    values = {}
    for port, direction in netlist.ports.items():
        net = netlist.port_nets.get(port)
        if direction == "INPUT" and net is not None:
            values[net] = patterns.variable("port:" + port)
    pending = {}
    waiting = {}
    ready = []
    for name, pins in netlist.cells.items():
        master = library[netlist.masters[name]]
        if master.kind == "flop":
            key = rename.get(register_key(name), register_key(name))
            state = patterns.variable("register:" + key)
            for pin, function in master.functions.items():
                if pin in pins:
                    values[pins[pin]] = function(mask, state)
        elif master.kind == "box":
            for pin in master.outputs:
                if pin in pins:
                    values[pins[pin]] = patterns.variable("macro:%s/%s" % (name, pin))
        elif master.kind == "constant":
            values[pins["Y"]] = mask if pins["Y"] == "'1" else 0
        elif master.kind in ("logic", "gate"):
            inputs = [pins.get(pin) for pin in master.inputs]
            count = sum(1 for net in inputs if net is not None)
            pending[name] = count
            for net in inputs:
                if net is not None:
                    waiting.setdefault(net, []).append(name)
    undriven = [net for net in waiting if net not in netlist.drivers]
    for net in undriven:
        values[net] = 0
    for net in list(values):
        for name in waiting.get(net, ()):
            pending[name] -= 1
    ready = [name for name, count in pending.items() if count == 0]
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        pins = netlist.cells[name]
        master = library[netlist.masters[name]]
        arguments = [values.get(pins.get(pin), 0) for pin in master.inputs]
        outputs = {pin: function(mask, *arguments) for pin, function in master.functions.items()}
        for pin, value in outputs.items():
            net = pins.get(pin)
            if net is None:
                continue
            values[net] = value
            for load in waiting.get(net, ()):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
    stuck = [name for name, count in pending.items() if count > 0]
    if stuck:
        raise ValueError("combinational loop or undriven input through %d cells, such as %s" % (len(stuck), stuck[:5]))
    return values, order


# verilog out

def escape(name):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    return "\\" + name + " "


def write_verilog(netlist, kit, top, path):
    ports = {}
    for port in netlist.ports:
        match = re.match(r"^(.*)\[(\d+)\]$", port)
        if match:
            ports.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            ports.setdefault(port, [])
    reference = {}
    assigns = []
    inputs_first = sorted(netlist.ports, key=lambda port: (netlist.ports[port] != "INPUT", port))
    for port in inputs_first:
        net = netlist.port_nets.get(port)
        if net is None:
            continue
        match = re.match(r"^(.*)\[(\d+)\]$", port)
        target = "%s[%s]" % (escape(match.group(1)).rstrip(), match.group(2)) if match else escape(port)
        if net in reference:
            assigns.append((target, reference[net]))
        else:
            reference[net] = target
    wires = set()
    lines = []
    for name in sorted(netlist.cells):
        master = netlist.masters[name]
        pins = netlist.cells[name]
        groups = {}
        for pin, net in pins.items():
            match = re.match(r"^(.*)\[(\d+)\]$", pin)
            if match:
                groups.setdefault(match.group(1), {})[int(match.group(2))] = net
            else:
                groups[pin] = net
        connections = []
        for pin in sorted(groups):
            value = groups[pin]
            if isinstance(value, dict):
                width = max(int(re.match(r"^.*\[(\d+)\]$", lef).group(1)) for lef in kit.pins[master]["pins"]
                            if lef.startswith(pin + "[")) + 1
                parts = []
                for bit in range(width - 1, -1, -1):
                    net = value.get(bit)
                    if net is None:
                        net = "%s/%s[%d]_open" % (name, pin, bit)
                    parts.append(reference.get(net) or escape(net))
                    if net not in reference:
                        wires.add(net)
                connections.append(".%s({%s})" % (pin, ", ".join(parts)))
            else:
                connections.append(".%s(%s)" % (pin, reference.get(value) or escape(value)))
                if value not in reference:
                    wires.add(value)
        lines.append("  %s %s (%s);" % (master, escape(name), ", ".join(connections)))
    with open(path, "w") as handle:
        handle.write("module %s (%s);\n" % (escape(top), ", ".join(escape(port) for port in sorted(ports))))
        for port in sorted(ports):
            bits = ports[port]
            direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}[
                netlist.ports[port if not bits else "%s[%d]" % (port, bits[0])]]
            span = " [%d:%d]" % (max(bits), min(bits)) if bits else ""
            handle.write("  %s%s %s;\n" % (direction, span, escape(port)))
        for net in sorted(wires):
            handle.write("  wire %s;\n" % escape(net))
        for target, source in assigns:
            handle.write("  assign %s = %s;\n" % (target, source))
        handle.write("\n".join(lines))
        handle.write("\nendmodule\n")


# proofs of pairs of nets with ABC

ESCAPED = {}

class Cone:
    def __init__(self, netlist, kit, held=(), rename=None):
        self.netlist = netlist
        self.kit = kit
        self.held = held
        self.rename = rename or {}
        self.names = {}
        self.lines = []
        self.variables = set()
        self.count = 0

    def fresh(self):
        self.count += 1
        return "t%d" % self.count

    def node(self, tree, leaves):
        kind = tree[0]
        if kind == "var":
            return leaves[tree[1]]
        name = self.fresh()
        if kind == "const":
            self.lines.append(".names %s\n%s" % (name, "1" if tree[1] else ""))
        elif kind == "not":
            self.lines.append(".names %s %s\n0 1" % (self.node(tree[1], leaves), name))
        else:
            inputs = [self.node(term, leaves) for term in tree[1]]
            size = len(inputs)
            if kind == "and":
                cover = ["1" * size + " 1"]
            elif kind == "or":
                cover = ["-" * index + "1" + "-" * (size - index - 1) + " 1" for index in range(size)]
            else:
                cover = []
                for row in range(1 << size):
                    bits = format(row, "0%db" % size)
                    if bits.count("1") % 2:
                        cover.append(bits + " 1")
            self.lines.append(".names %s %s\n%s" % (" ".join(inputs), name, "\n".join(cover)))
        return name

    def variable(self, name):
        self.variables.add(name)
        escaped = "v_" + re.sub(r"[^A-Za-z0-9]", lambda match: "_%02x" % ord(match.group(0)), name)
        ESCAPED[escaped] = name
        return escaped

    def net(self, net):
        if net in self.names:
            return self.names[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.names:
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.names[current] = self.node(("const", 1 if current == "'1" else 0), {})
                continue
            cell, pin = driver
            if cell == "":
                if pin in self.held:
                    self.names[current] = self.node(("const", 0), {})
                else:
                    self.names[current] = self.variable("port:" + pin)
                continue
            master = self.kit.library[self.netlist.masters[cell]]
            pins = self.netlist.cells[cell]
            if master.kind == "flop":
                key = register_key(cell)
                key = self.rename.get(key, key)
                self.names[current] = self.node(master.trees[pin], {"@": self.variable("register:" + key)})
            elif master.kind == "box":
                self.names[current] = self.variable("macro:%s/%s" % (cell, pin))
            elif master.kind == "constant":
                self.names[current] = self.node(("const", 1 if current == "'1" else 0), {})
            else:
                inputs = [pins.get(input_pin) for input_pin in master.inputs]
                missing = [source for source in inputs if source is not None and source not in self.names]
                if missing and not expanded:
                    stack.append((current, True))
                    stack.extend((source, False) for source in missing)
                    continue
                if missing:
                    raise ValueError("combinational loop at %s" % current)
                leaves = {}
                for input_pin, source in zip(master.inputs, inputs):
                    leaves[input_pin] = self.names[source] if source is not None else self.node(("const", 0), {})
                self.names[current] = self.node(master.trees[pin], leaves)
        return self.names[net]


def abc(command):
    run = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
    if run.returncode != 0:
        raise RuntimeError("ABC failed: %s" % (run.stdout[-2000:] + run.stderr[-2000:]))
    return run.stdout


def prove(pairs, folder, effort=100000):
    # pairs of (cone, net, cone, net, inverted). Returns the pairs not proved equal, each with its
    # counterexample, or None where the solver gave no answer.
    os.makedirs(folder, exist_ok=True)
    if not pairs:
        return {}
    sides = []
    for side in range(2):
        outputs = []
        for index, pair in enumerate(pairs):
            cone, net = pair[2 * side], pair[2 * side + 1]
            name = cone.net(net)
            if side == 1 and pair[4]:
                inverted = cone.fresh()
                cone.lines.append(".names %s %s\n0 1" % (name, inverted))
                name = inverted
            outputs.append(name)
        sides.append(outputs)
    variables = set(pairs[0][0].variables) | set(pairs[0][2].variables)
    # the miter matches inputs and outputs by name in sorted order, so output names are padded
    inputs = sorted(set(pairs[0][0].variable(name) for name in variables))
    paths = []
    for side, cone in enumerate((pairs[0][0], pairs[0][2])):
        path = os.path.join(folder, "side%d.blif" % side)
        with open(path, "w") as handle:
            handle.write(".model side%d\n.inputs %s\n.outputs %s\n" % (
                side, " ".join(inputs), " ".join("o%07d" % index for index in range(len(pairs)))))
            handle.write("\n".join(cone.lines))
            handle.write("\n")
            for index, name in enumerate(sides[side]):
                handle.write(".names %s o%07d\n1 1\n" % (name, index))
            handle.write(".end\n")
        paths.append(path)
    miter = os.path.join(folder, "miter.aig")
    result = os.path.join(folder, "miter.blif")
    abc("miter -m %s %s; strash; write_aiger -s %s; dc2; fraig -C %d; write_blif %s"
        % (paths[0], paths[1], miter, effort, result))
    with open(result) as handle:
        text = handle.read()
    outputs = re.search(r"^\.outputs((?:.*\\\n)*.*)$", text, re.M).group(1).replace("\\\n", " ").split()
    constants = set()
    for match in re.finditer(r"^\.names (\S+)\n((?: ?[01]?\n)*)", text, re.M):
        if match.group(2).strip() in ("", "0"):
            constants.add(match.group(1))
    open_points = [index for index, name in enumerate(outputs) if name not in constants]
    if not open_points:
        return {}

    # open points one by one
    commands = []
    for index in open_points:
        example = os.path.join(folder, "example%d.txt" % index)
        if os.path.exists(example):
            os.remove(example)
        commands.append("&r %s; &put; cone -O %d; sat -C %d; write_cex -n %s" % (miter, index, effort * 10, example))
    answers = re.findall(r"^(SATISFIABLE|UNSATISFIABLE|UNDECIDED)", abc("; ".join(commands)), re.M)
    failed = {}
    for position, index in enumerate(open_points):
        example = os.path.join(folder, "example%d.txt" % index)
        if os.path.exists(example):
            values = {}
            with open(example) as handle:
                for line in handle:
                    name, _, bit = line.strip().partition("=")
                    if name in ESCAPED:
                        values[ESCAPED[name]] = int(bit)
            failed[index] = values
        elif len(answers) != len(open_points) or answers[position] != "UNSATISFIABLE":
            failed[index] = None
    return failed

import argparse
import json
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import (Cone, Kit, Patterns, def_name, prove, read_def_netlist,  # noqa: E402
                         read_verilog_netlist, register_key, simulate, write_verilog)

INVERTER = "INVx1_ASAP7_75t_L"
HELD = ("scan_en", "scan_mode")
VARIANTS = 15
TIES = {0: ("TIELOx1_ASAP7_75t_L", "L"), 1: ("TIEHIx1_ASAP7_75t_L", "H")}


class Failure(Exception):
    pass


class View:
    def __init__(self, netlist, kit, patterns, rename=None):
        self.netlist = netlist
        self.kit = kit
        self.mask = patterns.mask
        self.functional = patterns.functional
        self.values, self.order = simulate(netlist, kit, patterns, rename)
        self.registers = {}
        self.boxes = {}
        for name, master in netlist.masters.items():
            kind = kit.library[master].kind
            if kind == "flop":
                key = register_key(name)
                if rename and key in rename:
                    key = rename[key]
                if key in self.registers:
                    raise Failure("registers %s and %s share the key %s" % (self.registers[key], name, key))
                self.registers[key] = name
            elif kind == "box":
                self.boxes[name] = name
        self.clock_nets = set()
        self.traced = {}

    def master(self, cell):
        return self.kit.library[self.netlist.masters[cell]]

    def value(self, net):
        return self.values.get(net, 0) & self.functional

    def clock(self, net):
        # clock root, inversion and enable
        if net in self.traced:
            return self.traced[net]
        start = net
        inverted = False
        enable = self.mask
        gates = []
        while True:
            self.clock_nets.add(net)
            driver = self.netlist.drivers.get(net)
            if driver is None:
                result = ("undriven:" + net, inverted, enable, gates)
                break
            cell, pin = driver
            if cell == "":
                result = (pin, inverted, enable, gates)
                break
            master = self.master(cell)
            pins = self.netlist.cells[cell]
            if master.kind == "gate":
                enable &= self.values.get(pins.get("ENA"), 0) | self.values.get(pins.get("SE"), 0)
                gates.append(cell)
                net = pins["CLK"]
            elif master.kind == "logic" and len(master.inputs) == 1:
                if master.functions[pin](self.mask, 0) == self.mask:
                    inverted = not inverted
                net = pins[master.inputs[0]]
            else:
                result = ("logic:" + cell, inverted, enable, gates)
                break
        self.traced[start] = result
        return result

    def clock_pins(self, cell):
        master = self.master(cell)
        if master.kind == "flop":
            return [master.clock]
        if master.kind == "box":
            lef = self.kit.pins[self.netlist.masters[cell]]["pins"]
            return [pin for pin in lef if pin.lower() in ("clk", "clock")]
        if master.kind == "gate":
            return ["CLK"]
        return []


class Session:
    def __init__(self, revision, base_netlist, new_netlist, kit, patterns, rename):
        self.revision = revision
        self.base_netlist = base_netlist
        self.new_netlist = new_netlist
        self.kit = kit
        self.patterns = patterns
        self.rename = rename
        self.simulate()

    def simulate(self):
        self.base = View(self.base_netlist, self.kit, self.patterns)
        self.new = View(self.new_netlist, self.kit, self.patterns, self.rename)

    def add(self, examples):
        self.patterns.add(examples, VARIANTS)
        self.simulate()


def clocks_alike(first, second, mask):
    return first[0] == second[0] and first[1] == second[1] and (first[2] & mask) == (second[2] & mask)


class Rectifier:
    # A group of base pins is tried at 0 and at 1 on every pattern. Where one of the two puts every point behind
    # the pins right, the function the pins need is looked up among the nets of both designs.
    largest_cone = 4000

    def __init__(self, base, new, points, frozen, log):
        self.base = base
        self.new = new
        self.netlist = base.netlist
        self.mask = base.mask
        self.values = dict(base.values)
        self.order = {cell: index for index, cell in enumerate(base.order)}
        self.targets = {}
        for cell, pin, net in points:
            self.targets[(cell, pin)] = new.values.get(net, 0)
        self.frozen = frozen
        self.log = log
        self.cones = {}
        self.forced = {}
        self.sources = set()

    def net_at(self, cell, pin):
        if cell == "":
            return self.netlist.port_nets.get(pin)
        return self.netlist.cells[cell].get(pin)

    def value_at(self, cell, pin, local=None):
        if (cell, pin) in self.forced:
            return self.forced[(cell, pin)]
        net = self.net_at(cell, pin)
        if local and net in local:
            return local[net]
        return self.values.get(net, 0)

    def wrong(self):
        return [point for point, target in self.targets.items() if self.value_at(*point) != target]

    def cone(self, cell):
        # fan-out logic and its end pins
        if cell in self.cones:
            return self.cones[cell]
        gates = {cell}
        ends = set()
        stack = [self.netlist.cells[cell].get(pin) for pin in self.base.master(cell).outputs]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in self.netlist.loads.get(net, ()):
                if load and self.base.master(load).kind == "logic":
                    if load not in gates:
                        gates.add(load)
                        if len(gates) > self.largest_cone:
                            self.cones[cell] = None
                            return None
                        stack.extend(self.netlist.cells[load].get(output) for output in self.base.master(load).outputs)
                elif not (load and pin in ("SI", "SE", "CLK")):
                    ends.add((load, pin))
        result = (sorted(gates, key=self.order.get), sorted(ends), seen)
        self.cones[cell] = result
        return result

    def union(self, pins):
        cells = sorted(set(cell for cell, _ in pins))
        if len(cells) == 1:
            return self.cone(cells[0])
        gates, ends, seen = set(), set(), set()
        for cell in cells:
            cone = self.cone(cell)
            if cone is None:
                return None
            gates.update(cone[0])
            ends.update(cone[1])
            seen |= cone[2]
        return sorted(gates, key=self.order.get), sorted(ends), seen

    def evaluate(self, gates, forced_pins, forced):
        local = {}
        for cell in gates:
            master = self.base.master(cell)
            pins = self.netlist.cells[cell]
            arguments = []
            for pin in master.inputs:
                if (cell, pin) in forced_pins:
                    arguments.append(forced)
                elif (cell, pin) in self.forced:
                    arguments.append(self.forced[(cell, pin)])
                else:
                    net = pins.get(pin)
                    arguments.append(local[net] if net in local else self.values.get(net, 0))
            for pin, function in master.functions.items():
                if pin in pins:
                    local[pins[pin]] = function(self.mask, *arguments)
        return local

    def gain(self, pins, wrong):
        cone = self.union(pins)
        if cone is None:
            return 0
        return sum(1 for end in cone[1] if end in wrong)

    def judge(self, pins):
        gates, ends, _ = self.union(pins)
        fine = []
        for forced in (0, self.mask):
            local = self.evaluate(gates, pins, forced)
            right = self.mask
            for end in ends:
                value = self.value_at(end[0], end[1], local)
                target = self.targets.get(end, self.value_at(*end))
                right &= ~(value ^ target)
                if fine and (fine[0] | right) & self.mask != self.mask:
                    return None
            fine.append(right & self.mask)
        return fine[1] & ~fine[0], fine[0] & ~fine[1]

    def candidates(self, wrong):
        # candidate pins, nearest first
        found = []
        seen = set()
        queue = [self.net_at(*point) for point in wrong]
        while queue and len(found) < 20000:
            following = []
            for net in queue:
                if net is None or net in seen or net in self.base.clock_nets:
                    continue
                seen.add(net)
                loads = [(cell, pin) for cell, pin in self.netlist.loads.get(net, ())
                         if cell and self.base.master(cell).kind == "logic" and self.gain([(cell, pin)], wrong)]
                if len(loads) > 1:
                    found.append(tuple(loads))
                driver = self.netlist.drivers.get(net)
                if not driver or not driver[0] or self.base.master(driver[0]).kind != "logic":
                    continue
                cell = driver[0]
                for pin in self.base.master(cell).inputs:
                    found.append(((cell, pin),))
                    following.append(self.netlist.cells[cell].get(pin))
            queue = following
        return found

    def search(self, cost, limit):
        actions = []
        while len(actions) < limit:
            wrong = set(self.wrong())
            if not wrong:
                break
            ranked = sorted(((self.gain(pins, wrong), pins) for pins in self.candidates(wrong)),
                            key=lambda item: -item[0])
            chosen = None
            tried = 0
            for gain, pins in ranked:
                if not gain or (chosen and (gain < chosen[0] or tried > chosen[3] + 20)) or tried > 2000:
                    break
                tried += 1
                _, _, seen = self.union(pins)
                # a base net that an earlier group took must keep its function
                if seen & self.sources:
                    continue
                verdict = self.judge(pins)
                if verdict is None:
                    continue
                source = self.function(verdict[0], verdict[1], seen | self.frozen, cost)
                if source is not None and (chosen is None or source[0] < chosen[2][0]):
                    chosen = (gain, pins, source, chosen[3] if chosen else tried)
            if chosen is None:
                break
            gain, pins, source, _ = chosen
            gates, _, seen = self.union(pins)
            self.values.update(self.evaluate(gates, pins, source[3]))
            for pin in pins:
                self.forced[pin] = source[3]
            self.frozen |= seen
            if source[1] == "base":
                self.sources.add(source[2])
            actions.append((pins, source, seen))
            self.log("eco patch: %s take %s %s%s (cost %d), %d points right"
                     % (" ".join("%s/%s" % pin for pin in pins), source[1], "inverted " if source[4] else "",
                        source[2], source[0], gain))
        return actions

    def function(self, ones, zeros, excluded, cost):
        # cheapest net that fits
        best = None
        for design, values in (("base", self.base.values), ("new", self.new.values)):
            for net, value in values.items():
                for inverted in (False, True):
                    candidate = value ^ self.mask if inverted else value
                    if candidate & zeros or ones & ~candidate:
                        continue
                    if design == "base":
                        if net in excluded or net in self.base.clock_nets or net not in self.netlist.drivers:
                            continue
                        price = 1 if inverted else 0
                    else:
                        price = cost(net) + (1 if inverted else 0)
                    if best is None or price < best[0]:
                        best = (price, design, net, candidate, inverted)
        return best


class Patch:
    def __init__(self, revision, base, new):
        self.revision = revision
        self.base = base
        self.new = new
        self.cells = []
        self.nets = []
        self.reconnect = []
        self.resolved = {}
        self.copied = {}
        self.ties = {}
        self.index = {}
        self.counter = 0
        self.net_counter = 0
        self.cuts = []
        self.banned = set()
        self.frozen = set()
        for cell in base.netlist.cells:
            for pin in base.clock_pins(cell):
                net = base.netlist.cells[cell].get(pin)
                if net is not None:
                    base.clock(net)
        for net, value in base.values.items():
            if net in base.clock_nets or net not in base.netlist.drivers or value in (0, base.mask):
                continue
            self.index.setdefault(value, []).append(net)

    def new_net(self):
        name = "%s_net_%d" % (self.revision, self.net_counter)
        self.net_counter += 1
        self.nets.append(name)
        return name

    def new_cell(self, master, pins, name=None, **extra):
        if name is None:
            name = "%s_cell_%d" % (self.revision, self.counter)
            self.counter += 1
        entry = {"name": name, "master": master, "pins": pins}
        entry.update(extra)
        self.cells.append(entry)
        return entry

    def place_of(self, net):
        driver = self.base.netlist.drivers.get(net)
        if driver is None or driver[0] == "":
            return None
        return self.base.netlist.places.get(driver[0])

    def pick(self, candidates, name, near):
        candidates = [net for net in candidates if (name, net) not in self.banned and net not in self.frozen]
        if not candidates:
            return None
        if name in candidates:
            return name
        if near is None:
            return min(candidates)

        def distance(net):
            place = self.place_of(net)
            if place is None:
                return (float("inf"), net)
            return (abs(place[0] - near[0]) + abs(place[1] - near[1]), net)
        return min(candidates, key=distance)

    def tie(self, constant):
        if constant not in self.ties:
            master, pin = TIES[constant]
            net = self.new_net()
            self.new_cell(master, {pin: net})
            self.ties[constant] = net
        return self.ties[constant]

    def resolve(self, net, near):
        if net in self.resolved:
            return self.resolved[net]
        value = self.new.values.get(net, 0)
        mask = self.new.mask
        equal = self.pick(self.index.get(value, []), net, near)
        complement = None if equal else self.pick(self.index.get(value ^ mask, []), net, near)
        if value in (0, mask) and (net, None) not in self.banned:
            result = self.tie(1 if value else 0)
            self.cuts.append((net, None, value == mask))
        elif equal is not None:
            result = equal
            self.cuts.append((net, equal, False))
        elif complement is not None:
            result = self.new_net()
            self.new_cell(INVERTER, {"A": complement, "Y": result})
            self.cuts.append((net, complement, True))
        else:
            driver = self.new.netlist.drivers.get(net)
            if driver is None or driver[0] == "":
                raise Failure("net %s of the new netlist has no driver and no equal in the base" % net)
            cell, pin = driver
            master = self.new.master(cell)
            if master.kind != "logic":
                raise Failure("net %s comes from %s (%s), which the base lacks" % (net, cell, master.name))
            entry = self.copied.get(cell)
            if entry is None:
                pins = {}
                for input_pin in master.inputs:
                    source = self.new.netlist.cells[cell].get(input_pin)
                    if source is not None:
                        pins[input_pin] = self.resolve(source, near)
                entry = self.new_cell(master.name, pins)
                self.copied[cell] = entry
            if pin not in entry["pins"]:
                entry["pins"][pin] = self.new_net()
            result = entry["pins"][pin]
        self.resolved[net] = result
        return result

    def available(self, value):
        return any(net not in self.frozen for net in self.index.get(value, ()))

    def copy_cost(self, net, limit=64):
        # rough count of copied cells
        mask = self.new.mask
        seen = set()
        stack = [net]
        count = 0
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            value = self.new.values.get(current, 0)
            if current in self.resolved or value in (0, mask) or self.available(value) or self.available(value ^ mask):
                continue
            driver = self.new.netlist.drivers.get(current)
            if not driver or not driver[0] or self.new.master(driver[0]).kind != "logic":
                return limit + 1
            count += 1
            if count > limit:
                return count
            stack.extend(self.new.netlist.cells[driver[0]].get(pin) for pin in self.new.master(driver[0]).inputs)
        return count

    def drive(self, cell, pin, net, near):
        result = self.resolve(net, near)
        if result != self.base.netlist.cells[cell].get(pin):
            self.reconnect.append({"instance": self.base.netlist.raw[cell], "pin": pin, "net": result})


def compare(base, new, skip_ports, folder, rename, log):
    mask = base.functional
    changed = {}
    added = []
    alike = []
    points = []
    gates = {}
    for key, cell in sorted(new.registers.items()):
        if key not in base.registers:
            added.append(key)
            continue
        base_cell = base.registers[key]
        new_master = new.master(cell)
        base_master = base.master(base_cell)
        new_pins = new.netlist.cells[cell]
        base_pins = base.netlist.cells[base_cell]
        new_clock = new.clock(new_pins[new_master.clock])
        base_clock = base.clock(base_pins[base_master.clock])
        if not clocks_alike(new_clock, base_clock, mask) or len(new_clock[3]) != len(base_clock[3]):
            raise Failure("register %s changed its clock or clock enable (%s in the base, %s in the new "
                          "netlist); the patch keeps the clock tree" % (key, base_clock[0], new_clock[0]))
        for base_gate, new_gate in zip(base_clock[3], new_clock[3]):
            gates[(base_gate, new_gate)] = key
        for pin in [new_master.data] + new_master.asynchronous:
            base_pin = base_master.data if pin == new_master.data else pin
            points.append((base_cell, base_pin, new_pins.get(pin)))
            if new.value(new_pins.get(pin)) != base.value(base_pins.get(base_pin)):
                changed.setdefault(key, []).append((base_pin, pin))
            elif base_pins.get(base_pin) is not None and new_pins.get(pin) is not None:
                alike.append(("register", key, base_pins.get(base_pin), new_pins.get(pin), (base_pin, pin)))
    dropped = sorted(set(base.registers) - set(new.registers))
    if dropped:
        raise Failure("%d base registers have no register of the same name in the new netlist, such as %s"
                      % (len(dropped), ", ".join(dropped[:5])))
    for (base_gate, new_gate), key in gates.items():
        alike.append(("gate", key, base.netlist.cells[base_gate].get("ENA"),
                      new.netlist.cells[new_gate].get("ENA"), None))

    macro_pins = []
    for cell in sorted(new.boxes):
        if cell not in base.netlist.cells:
            raise Failure("macro %s of the new netlist is not in the base" % cell)
        clocks = base.clock_pins(cell)
        for pin in new.master(cell).inputs:
            new_net = new.netlist.cells[cell].get(pin)
            base_net = base.netlist.cells[cell].get(pin)
            if pin not in clocks:
                points.append((cell, pin, new_net))
            if pin in clocks:
                if not clocks_alike(new.clock(new_net), base.clock(base_net), mask):
                    raise Failure("macro %s changed its clock or clock enable" % cell)
            elif new.value(new_net) != base.value(base_net):
                macro_pins.append((cell, pin))
            elif base_net is not None and new_net is not None:
                alike.append(("macro", cell, base_net, new_net, pin))

    outputs = []
    for port, direction in sorted(new.netlist.ports.items()):
        if direction != "OUTPUT" or any(port.startswith(prefix) for prefix in skip_ports):
            continue
        new_net = new.netlist.port_nets[port]
        base_net = base.netlist.port_nets.get(port)
        points.append(("", port, new_net))
        if new.value(new_net) != base.value(base_net):
            outputs.append(port)
        else:
            alike.append(("output", port, base_net, new_net, None))

    # pairs that the patterns could not tell apart are proved. Those that fail count as changed, and their
    # counterexamples join the patterns.
    base_cone = Cone(base.netlist, base.kit, HELD)
    new_cone = Cone(new.netlist, new.kit, HELD, rename)
    pairs = [(base_cone, base_net, new_cone, new_net, False) for _, _, base_net, new_net, _ in alike]
    failed = prove(pairs, folder)
    examples = [example for example in failed.values() if example is not None]
    log("eco patch: %d of %d points alike on the patterns differ, %d of them without an answer"
        % (len(failed), len(pairs), len(failed) - len(examples)))
    for index in sorted(failed):
        kind, name, _, _, pins = alike[index]
        if kind == "register":
            changed.setdefault(name, []).append(pins)
        elif kind == "macro":
            macro_pins.append((name, pins))
        elif kind == "gate":
            raise Failure("the clock enable of register %s changed; the patch keeps the clock tree" % name)
        else:
            outputs.append(name)
    return changed, added, macro_pins, outputs, examples, points


def build(revision, base, new, points, added, banned, log):
    patch = Patch(revision, base, new)
    patch.banned = banned

    # new registers
    flops = {}
    for key, cell in base.registers.items():
        master = base.master(cell)
        clock = base.clock(base.netlist.cells[cell][master.clock])
        flops.setdefault((clock[0], clock[1], clock[2] & base.functional), []).append(cell)
    pending = []
    for key in added:
        cell = new.registers[key]
        master = new.master(cell)
        pins = new.netlist.cells[cell]
        clock = new.clock(pins[master.clock])
        alike = flops.get((clock[0], clock[1], clock[2] & new.functional))
        if not alike:
            raise Failure("new register %s has no base flop on its clock and enable" % key)
        like = max(alike, key=lambda other: (len(os.path.commonprefix([other, cell])), other))
        outputs = {}
        for pin in master.outputs:
            if pin in pins:
                outputs[pin] = patch.new_net()
                patch.resolved[pins[pin]] = outputs[pin]
        entry = patch.new_cell(master.name, dict(outputs), name=def_name(cell),
                               clock={"pin": master.clock, "like": base.netlist.raw[like]})
        pending.append((cell, entry, base.netlist.places.get(like)))

    # rectification, then copies
    rectifier = Rectifier(base, new, points, patch.frozen, log)
    actions = rectifier.search(patch.copy_cost, 64)
    patch.frozen = rectifier.frozen
    for pins, (_, design, net, _, inverted), _ in actions:
        near = base.netlist.places.get(pins[0][0])
        source = net if design == "base" else patch.resolve(net, near)
        if inverted:
            inverse = patch.new_net()
            patch.new_cell(INVERTER, {"A": source, "Y": inverse})
            source = inverse
        for cell, pin in pins:
            patch.reconnect.append({"instance": base.netlist.raw[cell], "pin": pin, "net": source})
    targets = {(cell, pin): net for cell, pin, net in points}
    for cell, pin in sorted(rectifier.wrong()):
        if cell == "":
            raise Failure("output %s changed and no pin in front of it takes the change" % pin)
        patch.drive(cell, pin, targets[(cell, pin)], base.netlist.places.get(cell))

    for cell, entry, near in pending:
        master = new.master(cell)
        pins = new.netlist.cells[cell]
        for pin in [master.data] + master.asynchronous:
            if pin in pins:
                entry["pins"][pin] = patch.resolve(pins[pin], near)
    return patch


def solve(session, points, added, skip_ports, folder, log):
    # The base nets that the patch takes are proved equal to their new partners with scan free, then the
    # patched base is proved whole. A failure adds its counterexample to the patterns and the patch is built again.
    banned = set()
    kit = session.kit
    before = dead_cells(session.base_netlist, kit)
    for attempt in range(12):
        base, new = session.base, session.new
        patch = build(session.revision, base, new, points, added, banned, log)
        base_cone = Cone(base.netlist, kit)
        new_cone = Cone(new.netlist, kit, (), session.rename)
        pairs = []
        for new_net, base_net, inverted in patch.cuts:
            if base_net is None:
                pairs.append((base_cone, "'1" if inverted else "'0", new_cone, new_net, False))
            else:
                pairs.append((base_cone, base_net, new_cone, new_net, inverted))
        failed = prove(pairs, os.path.join(folder, "cuts%d" % attempt))
        log("eco patch: attempt %d, %d cells, %d of %d cut points fail" % (attempt, len(patch.cells), len(failed), len(pairs)))
        banned.update(patch.cuts[index][:2] for index, example in failed.items() if example is None)
        if failed:
            session.add([example for example in failed.values() if example is not None])
            continue

        patched = apply(session.base_netlist.copy(), kit, patch)
        patched.index(kit)
        removed = sweep(patched, kit, set(base.clock_nets), before)
        patched.index(kit)
        faults, examples, count = verify(patched, new, kit, session.rename, skip_ports,
                                         os.path.join(folder, "verify%d" % attempt))
        log("eco patch: attempt %d, %d of %d points of the patched base fail" % (attempt, len(faults), count))
        if not faults:
            return patch, patched, removed, count
        for fault in faults[:10]:
            log("fault: " + fault)
        if not examples:
            raise Failure("the patched base differs from the new netlist at %d of %d points" % (len(faults), count))
        session.add(examples)
    raise Failure("the patch still fails after %d attempts" % (attempt + 1))


def apply(netlist, kit, patch):
    raw_to_plain = {raw: name for name, raw in netlist.raw.items()}
    plain = lambda name: raw_to_plain.get(name, name.replace("\\", ""))  # noqa: E731
    for entry in patch.cells:
        pins = {pin: plain(net) for pin, net in entry["pins"].items()}
        if "clock" in entry:
            like = plain(entry["clock"]["like"])
            like_master = kit.library[netlist.masters[like]]
            pins[entry["clock"]["pin"]] = netlist.cells[like][like_master.clock]
        netlist.add_cell(plain(entry["name"]), entry["master"], pins)
    for entry in patch.reconnect:
        netlist.cells[plain(entry["instance"])][entry["pin"]] = plain(entry["net"])
    return netlist


def sweep(netlist, kit, clock_nets, before):
    # base gates left driving nothing go, never flops, macros, clock gates or clock buffers
    loads = {}
    for cell, pins in netlist.cells.items():
        lef = kit.pins[netlist.masters[cell]]["pins"]
        for pin, net in pins.items():
            if lef.get(pin) != "OUTPUT":
                loads[net] = loads.get(net, 0) + 1
    for port, net in netlist.port_nets.items():
        if netlist.ports[port] != "INPUT":
            loads[net] = loads.get(net, 0) + 1
    removed = []
    queue = list(netlist.cells)
    while queue:
        cell = queue.pop()
        if cell not in netlist.cells or cell in before:
            continue
        master = kit.library[netlist.masters[cell]]
        if master.kind != "logic":
            continue
        pins = netlist.cells[cell]
        outputs = [pins[pin] for pin in master.outputs if pin in pins]
        if any(loads.get(net, 0) for net in outputs) or any(net in clock_nets for net in outputs):
            continue
        removed.append(cell)
        for pin in master.inputs:
            net = pins.get(pin)
            if net is None:
                continue
            loads[net] -= 1
            if loads[net] == 0:
                driver = netlist.drivers.get(net)
                if driver and driver[0]:
                    queue.append(driver[0])
        del netlist.cells[cell]
    return removed


def dead_cells(netlist, kit):
    loaded = set()
    for cell, pins in netlist.cells.items():
        lef = kit.pins[netlist.masters[cell]]["pins"]
        loaded.update(net for pin, net in pins.items() if lef.get(pin) != "OUTPUT")
    loaded.update(net for port, net in netlist.port_nets.items() if netlist.ports[port] != "INPUT")
    dead = set()
    for cell, pins in netlist.cells.items():
        master = kit.library[netlist.masters[cell]]
        if master.kind == "logic" and not any(pins.get(pin) in loaded for pin in master.outputs):
            dead.add(cell)
    return dead


def verify(patched, new, kit, rename, skip_ports, folder):
    # proof of every point
    check = View.__new__(View)
    check.netlist = patched
    check.kit = kit
    check.registers = {}
    check.traced = {}
    check.clock_nets = set()
    check.boxes = {}
    for name, master in patched.masters.items():
        if kit.library[master].kind == "flop":
            check.registers[register_key(name)] = name
    faults = []
    points = []
    for key, cell in sorted(new.registers.items()):
        other = check.registers.get(key)
        if other is None:
            faults.append("register %s is missing" % key)
            continue
        master = new.master(cell)
        other_master = check.master(other)
        pins = new.netlist.cells[cell]
        other_pins = patched.cells[other]
        for pin in [master.data] + master.asynchronous:
            other_pin = other_master.data if pin == master.data else pin
            points.append(("register %s pin %s" % (key, other_pin), other_pins.get(other_pin), pins.get(pin)))
        gates = check_gates(check, other_pins[other_master.clock])
        new_gates = check_gates(new, pins[master.clock])
        if len(gates) != len(new_gates):
            faults.append("register %s: clock gates differ" % key)
        for other_gate, gate in zip(gates, new_gates):
            points.append(("register %s clock gate %s" % (key, other_gate), patched.cells[other_gate].get("ENA"),
                           new.netlist.cells[gate].get("ENA")))
    for cell in sorted(new.boxes):
        clocks = new.clock_pins(cell)
        for pin in new.master(cell).inputs:
            if pin not in clocks:
                points.append(("macro %s pin %s" % (cell, pin), patched.cells[cell].get(pin), new.netlist.cells[cell].get(pin)))
    for port, direction in sorted(new.netlist.ports.items()):
        if direction == "OUTPUT" and not any(port.startswith(prefix) for prefix in skip_ports):
            points.append(("output %s" % port, patched.port_nets.get(port), new.netlist.port_nets[port]))
    points = list({(name, ours, theirs): None for name, ours, theirs in points})
    if faults:
        return faults, [], len(points)
    ours_cone = Cone(patched, kit, HELD)
    theirs_cone = Cone(new.netlist, kit, HELD, rename)
    failed = prove([(ours_cone, ours, theirs_cone, theirs, False) for _, ours, theirs in points], folder)
    for index in sorted(failed):
        faults.append(points[index][0] + " is not proved equal")
    return faults, [example for example in failed.values() if example is not None], len(points)


def check_gates(view, net):
    # clock gates up to the port
    gates = []
    while True:
        driver = view.netlist.drivers.get(net)
        if not driver or not driver[0]:
            return gates
        master = view.master(driver[0])
        if master.kind == "gate":
            gates.append(driver[0])
            net = view.netlist.cells[driver[0]]["CLK"]
        elif master.kind == "logic" and len(master.inputs) == 1:
            net = view.netlist.cells[driver[0]][master.inputs[0]]
        else:
            return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--base", required=True, help="routed base DEF")
    parser.add_argument("--new", required=True, help="synthesized netlist of the revision")
    parser.add_argument("--top", default="dingle_ed")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--netlist", required=True, help="patched base netlist to write")
    parser.add_argument("--rename", help="file of 'new_register base_register' lines")
    parser.add_argument("--skip-ports", nargs="*", default=["scan_out"])
    parser.add_argument("--segment-bits", type=int, default=256)
    parser.add_argument("--limit", type=int, default=300)
    parser.add_argument("--work", help="folder for the proofs, next to the patch by default")
    arguments = parser.parse_args()
    work = arguments.work or os.path.join(os.path.dirname(os.path.abspath(arguments.patch)), "eco_patch")
    started = time.time()
    log = print
    sys.setrecursionlimit(100000)

    rename = {}
    if arguments.rename:
        with open(arguments.rename) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and not line.startswith("#"):
                    rename[register_key(words[0])] = register_key(words[1])

    try:
        kit = Kit(arguments.lef, arguments.lib)
        base_netlist = read_def_netlist(arguments.base, kit)
        new_netlist = read_verilog_netlist(arguments.new, kit, arguments.top)
        kit.load(set(base_netlist.masters.values()) | set(new_netlist.masters.values())
                 | {INVERTER} | {master for master, _ in TIES.values()})
        log("eco patch: base %d cells, new netlist %d cells (%.0f s)"
            % (len(base_netlist.cells), len(new_netlist.cells), time.time() - started))

        session = Session(arguments.revision, base_netlist, new_netlist, kit, Patterns(arguments.segment_bits, 1), rename)
        log("eco patch: %d and %d registers, %d-bit signatures (%.0f s)"
            % (len(session.base.registers), len(session.new.registers), session.patterns.width, time.time() - started))

        changed, added, macro_pins, outputs, examples, points = compare(
            session.base, session.new, arguments.skip_ports, os.path.join(work, "compare"), rename, log)
        for key in sorted(changed):
            log("changed register %s (%s)" % (key, ", ".join(pin for pin, _ in changed[key])))
        for key in added:
            log("new register %s" % key)
        for cell, pin in macro_pins:
            log("changed macro pin %s/%s" % (cell, pin))
        for port in outputs:
            log("changed output %s" % port)
        if examples:
            session.add(examples)

        patch, patched, removed, count = solve(session, points, added, arguments.skip_ports, work, log)
        log("eco patch: the patched base equals the new netlist at all %d points (%.0f s)"
            % (count, time.time() - started))
    except (Failure, ValueError, RuntimeError) as failure:
        log("eco patch: FAILED: %s" % failure)
        return 1

    # base nets go out by their names in the routed database
    raw = lambda name: base_netlist.raw.get(name, name)  # noqa: E731
    cells = []
    for entry in patch.cells:
        entry = dict(entry, pins={pin: raw(net) for pin, net in entry["pins"].items()})
        cells.append(entry)
    result = {
        "revision": arguments.revision,
        "cells": cells,
        "nets": patch.nets,
        "reconnect": [dict(entry, net=raw(entry["net"])) for entry in patch.reconnect],
        "remove": sorted(raw(cell) for cell in removed),
    }
    os.makedirs(os.path.dirname(os.path.abspath(arguments.patch)), exist_ok=True)
    with open(arguments.patch, "w") as handle:
        json.dump(result, handle, indent=1)
    write_verilog(patched, kit, arguments.top, arguments.netlist)

    log("eco patch: %d changed registers, %d new registers, %d changed macro pins"
        % (len(changed), len(added), len(macro_pins)))
    log("eco patch: %d cells added, %d reconnected pins, %d cells removed, %.0f s"
        % (len(patch.cells), len(patch.reconnect), len(removed), time.time() - started))
    # the patch is still written and laid out, so that the revision's sign-off judges the cell limit
    if len(patch.cells) > arguments.limit:
        log("eco patch: OVER THE LIMIT: %d cells added, limit %d" % (len(patch.cells), arguments.limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())

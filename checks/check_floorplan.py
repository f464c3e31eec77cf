#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

from defdb import read_def, read_lef_macros

RATIO = 1.25
UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.02
HALO_UM = 2.0
CHAINS = 16
CHAIN_BALANCE = 0.10
TOP_SIGNAL_LAYER = 7

PIN_SIDES = [
    (r"^s_axis_", "west"),
    (r"^in_credit_", "west"),
    (r"^fabric_clk$", "west"),
    (r"^fabric_rst_n$", "west"),
    (r"^roi_q_", "east"),
    (r"^bg_q_", "east"),
    (r"^scan_", "south"),
    (r"^clk$", "south"),
    (r"^rst_n$", "south"),
]

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def note(message):
    print("     " + message)


def core_box(design):
    rows = design["rows"]
    if not rows:
        return None
    left = min(row[1] for row in rows)
    bottom = min(row[2] for row in rows)
    right = max(row[1] + row[3] for row in rows)
    top = max(row[2] for row in rows) + 0.27
    return left, bottom, right, top


def macro_box(entry, lef):
    width, height = lef[entry["cell"]]["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return entry["x"], entry["y"], entry["x"] + width, entry["y"] + height


def check_outline(design, lef, label):
    core = core_box(design)
    if core is None:
        fail("%s: no rows in the DEF" % label)
        return
    width = core[2] - core[0]
    height = core[3] - core[1]
    ratio = width / height
    note("%s: core %.2f x %.2f um, ratio %.3f" % (label, width, height, ratio))
    if abs(ratio - RATIO) > 0.02 * RATIO:
        fail("%s: core ratio %.3f is not %.2f" % (label, ratio, RATIO))
    area = 0.0
    for name, entry in design["components"].items():
        master = lef.get(entry["cell"])
        if master is None:
            fail("%s: no LEF for %s (%s)" % (label, entry["cell"], name))
            continue
        if "WELLTAP" in master["class"] or "ENDCAP" in master["class"] or entry["cell"].startswith("FILLER"):
            continue
        area += master["size"][0] * master["size"][1]
    utilization = area / (width * height)
    note("%s: cells and macros %.0f um2, utilization %.3f" % (label, area, utilization))
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail("%s: starting utilization %.3f is not %.2f" % (label, utilization, UTILIZATION))


def pin_side(entry, die):
    left, bottom, right, top = die
    distances = {
        "west": entry["x"] - left,
        "east": right - entry["x"],
        "south": entry["y"] - bottom,
        "north": top - entry["y"],
    }
    return min(distances, key=distances.get)


def check_pins(design):
    die = design["die"]
    for name, entry in sorted(design["pins"].items()):
        if entry["use"] in ("POWER", "GROUND"):
            continue
        if entry["x"] is None:
            fail("pin %s is not placed" % name)
            continue
        wanted = None
        for pattern, side in PIN_SIDES:
            if re.search(pattern, name):
                wanted = side
                break
        if wanted is None:
            fail("pin %s has no side in the plan" % name)
            continue
        side = pin_side(entry, die)
        if side != wanted:
            fail("pin %s is on the %s edge, not %s" % (name, side, wanted))
        if entry["layer"] and int(entry["layer"].lstrip("M")) > TOP_SIGNAL_LAYER:
            fail("pin %s is on %s, above M%d" % (name, entry["layer"], TOP_SIGNAL_LAYER))


def check_macros(design, lef):
    macros = {}
    for name, entry in design["components"].items():
        master = lef.get(entry["cell"])
        if master and master["class"].startswith("BLOCK"):
            macros[name] = entry
    note("%d macros" % len(macros))
    boxes = {}
    for name, entry in sorted(macros.items()):
        if entry["status"] not in ("PLACED", "FIXED"):
            fail("macro %s is not placed" % name)
            continue
        if entry["orient"] not in ("N", "FN"):
            fail("macro %s has orientation %s; only N and MY (FN) keep its pins on a vertical edge" % (name, entry["orient"]))
        boxes[name] = macro_box(entry, lef)
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a = boxes[first]
            b = boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                fail("macros %s and %s overlap" % (first, second))
    core = core_box(design)
    for name, box in boxes.items():
        if core and (box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3):
            fail("macro %s lies outside the core" % name)
    return boxes


def check_keepouts(design, lef, boxes):
    grid = {}
    bucket = 20.0
    for name, box in boxes.items():
        for gx in range(int((box[0] - HALO_UM) // bucket), int((box[2] + HALO_UM) // bucket) + 1):
            for gy in range(int((box[1] - HALO_UM) // bucket), int((box[3] + HALO_UM) // bucket) + 1):
                grid.setdefault((gx, gy), []).append(name)
    intruders = 0
    for name, entry in design["components"].items():
        if name in boxes or entry["x"] is None:
            continue
        master = lef.get(entry["cell"])
        if master is None or "WELLTAP" in master["class"]:
            continue
        width, height = master["size"]
        cell = (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)
        for macro in grid.get((int(cell[0] // bucket), int(cell[1] // bucket)), []):
            box = boxes[macro]
            margin = HALO_UM - 0.05
            if cell[0] < box[2] + margin and box[0] - margin < cell[2] and cell[1] < box[3] + margin and box[1] - margin < cell[3]:
                intruders += 1
                if intruders <= 5:
                    fail("cell %s lies within %.1f um of macro %s" % (name, HALO_UM, macro))
                break
    if intruders > 5:
        fail("%d cells in all lie inside macro keep-outs" % intruders)


def check_chains(design, lef):
    drivers = {}
    loads = {}
    for net, entry in design["nets"].items():
        for instance, pin in entry["connections"]:
            if instance == "PIN":
                continue
            component = design["components"].get(instance)
            if component is None:
                continue
            master = lef.get(component["cell"], {"pins": {}})
            direction = master["pins"].get(pin, {}).get("direction", "")
            if direction == "OUTPUT":
                drivers[(instance, pin)] = net
            else:
                loads.setdefault(net, []).append((instance, pin))
    port_net = {}
    for net, entry in design["nets"].items():
        for instance, pin in entry["connections"]:
            if instance == "PIN":
                port_net[pin] = net
    # scan inputs behind the net, through any tree of buffers that repair put on a flop's output, and through
    # the inverters that timing repair leaves between flops of a routed layout
    def scan_loads(net, end):
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            if current == end:
                return ["end"]
            for load in loads.get(current, []):
                if load[1] == "SI":
                    found.append(load)
                elif design["components"][load[0]]["cell"].startswith(("BUF", "HB", "INV")):
                    if (load[0], "Y") in drivers:
                        pending.append(drivers[(load[0], "Y")])
        return found

    lengths = []
    for chain in range(CHAINS):
        start = port_net.get("scan_in[%d]" % chain)
        end = port_net.get("scan_out[%d]" % chain)
        if start is None or end is None:
            fail("chain %d: scan_in or scan_out port is not connected" % chain)
            lengths.append(0)
            continue
        net = start
        length = 0
        seen = set()
        while True:
            if net == end:
                break
            followers = scan_loads(net, end)
            if followers == ["end"]:
                break
            if not followers:
                fail("chain %d stops after %d flops at net %s" % (chain, length, net))
                break
            if len(followers) > 1:
                fail("chain %d forks at net %s" % (chain, net))
                break
            instance = followers[0][0]
            if instance in seen:
                fail("chain %d loops at %s" % (chain, instance))
                break
            seen.add(instance)
            length += 1
            outputs = [drivers[key] for key in (("%s" % instance, "QN"), ("%s" % instance, "Q")) if key in drivers]
            if not outputs:
                fail("chain %d: flop %s drives nothing" % (chain, instance))
                break
            net = outputs[0]
        lengths.append(length)
    note("chain lengths %s" % lengths)
    clock_chains = [length for length in lengths[1:] if length]
    if clock_chains:
        longest = max(clock_chains)
        shortest = min(clock_chains)
        if longest > shortest * (1 + CHAIN_BALANCE):
            fail("chains 1 to %d are not balanced within %d%%: %d to %d flops" % (CHAINS - 1, CHAIN_BALANCE * 100, shortest, longest))


def check_layers(design, settings):
    for net, entry in design["nets"].items():
        for layer in entry["layers"]:
            if int(layer.lstrip("M")) > TOP_SIGNAL_LAYER:
                fail("signal net %s is routed on %s" % (net, layer))
                return
    if settings:
        text = open(settings).read()
        match = re.search(r"MAX_ROUTING_LAYER\s*\??=\s*M(\d+)", text) or re.search(r"-max_routing_layer\s+M(\d+)", text) or re.search(r"set_routing_layers[^\n]*-signal\s+\S+-M(\d+)", text)
        if not match:
            fail("%s sets no top routing layer" % settings)
        elif int(match.group(1)) != TOP_SIGNAL_LAYER:
            fail("%s routes signals up to M%s, not M%d" % (settings, match.group(1), TOP_SIGNAL_LAYER))


# the frozen part of a revision's layout: macro places and the power grid below the supply-only M8 and M9
def read_frozen(path, blocks):
    macros = {}
    grid = collections.Counter()
    section = None
    net = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("SPECIALNETS "):
                    section = "specialnets"
                continue
            if line.startswith("END "):
                section = None
                continue
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            if section == "components" and len(words) > 2 and words[2] in blocks:
                place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                macros[words[1]] = (words[2],) + (place.groups() if place else ())
            elif section == "specialnets" and words and words[0] == "-":
                net = words[1]
                for segment in re.split(r"\+\s+ROUTED|\bNEW\b", statement)[1:]:
                    tokens = segment.split("+ USE")[0].replace(";", " ").split()
                    if tokens and re.fullmatch(r"M[1-7]", tokens[0]):
                        grid[(net, " ".join(tokens))] += 1
            statement = ""
    return macros, grid


def check_against_base(base, revision, lef):
    blocks = {name for name, master in lef.items() if master["class"].startswith("BLOCK")}
    base_macros, base_grid = read_frozen(base, blocks)
    macros, grid = read_frozen(revision, blocks)
    note("base: %d macros, %d grid shapes on M1 to M7" % (len(base_macros), sum(base_grid.values())))
    if not base_macros or not base_grid:
        fail("%s holds no macros or no grid to compare with" % base)
        return
    for name in sorted(base_macros.keys() | macros.keys()):
        if base_macros.get(name) != macros.get(name):
            fail("macro %s was %s, is %s" % (name, base_macros.get(name), macros.get(name)))
    missing = base_grid - grid
    extra = grid - base_grid
    for (net, shape), count in list(missing.items())[:5]:
        fail("grid shape of %s gone: %s" % (net, shape))
    for (net, shape), count in list(extra.items())[:5]:
        fail("grid shape of %s added: %s" % (net, shape))
    if missing or extra:
        fail("the grid below M8 differs from the base: %d shapes gone, %d added"
             % (sum(missing.values()), sum(extra.values())))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan and scan swap")
    parser.add_argument("--placed", required=True, help="DEF after scan stitch and detailed placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", help="flow settings that name the routing layers")
    parser.add_argument("--base", help="final DEF of the base, whose macros and grid a revision must keep")
    args = parser.parse_args()
    lef_files = []
    for pattern in args.lef:
        lef_files.extend(glob.glob(pattern))
    lef = read_lef_macros(lef_files)

    for path in (args.floorplan, args.placed, args.base):
        if path and not os.path.exists(path):
            fail("missing %s" % path)
    if failures:
        print("FLOORPLAN CHECK FAIL")
        return 1

    check_outline(read_def(args.floorplan), lef, "floorplan")
    placed = read_def(args.placed)
    check_pins(placed)
    boxes = check_macros(placed, lef)
    check_keepouts(placed, lef, boxes)
    check_chains(placed, lef)
    check_layers(placed, args.settings)
    if args.base:
        check_against_base(args.base, args.placed, lef)

    if failures:
        print("FLOORPLAN CHECK FAIL (%d)" % len(failures))
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

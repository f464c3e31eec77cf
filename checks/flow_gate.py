#!/usr/bin/env python3
import argparse
import os
import re
import sys

STAGES = ["floorplan", "scan_swap", "grid", "global_place", "scan_stitch", "detail_place", "clock_tree",
          "global_route", "detail_route", "finish"]

# the timer's warnings for an object that it cannot find, and for an exception whose -from, -through or
# -to list came out empty
TIMER_WARNING = re.compile(r"\[WARNING STA-(\d+)\] (.*)")
EMPTY_LIST_MESSAGES = {"0471", "0472", "0473"}


class Gate:
    def __init__(self, pending):
        self.pending = pending
        self.rows = []

    def item(self, key, faults, figure, details=()):
        for line in list(details)[:10]:
            print("  %s: %s" % (key, line))
        if faults and key in self.pending:
            result = "open"
        elif faults:
            result = "fail"
        elif key in self.pending:
            result = "fail"
            figure += ", but signoff/pending still lists it"
        else:
            result = "pass"
        self.rows.append((key, result, figure))

    def missing(self, key, what):
        self.rows.append((key, "fail", "%s is missing, so the check cannot run" % what))


def read_pending(path):
    keys = set()
    if not os.path.exists(path):
        return keys
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#") and ":" not in words[0]:
                keys.add(words[0])
    return keys


def read_text(path):
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return handle.read()


def check_constraints(gate, build, stages):
    report = read_text(os.path.join(build, "reports", "final_check_setup.txt"))
    if report is None:
        gate.missing("flow-constrained", "reports/final_check_setup.txt")
    else:
        faults = []
        for match in re.finditer(r"^Warning: There (?:is|are) (\d+) (.*?)\.?$", report, re.M):
            # an input without a delay starts no timed path, so a register that it alone feeds shows up as an
            # unconstrained endpoint. The reset ports have a max delay and no input delay.
            if "missing set_input_delay" in match.group(2):
                continue
            faults.append("%s %s" % match.groups())
        gate.item("flow-constrained", len(faults), "; ".join(faults) or "check_setup clean", faults)

    faults = []
    for stage in stages:
        log = read_text(os.path.join(build, "logs", stage + ".log"))
        if log is None:
            gate.missing("flow-sdc", "logs/%s.log" % stage)
            return
        for match in TIMER_WARNING.finditer(log):
            if "not found" in match.group(2) or match.group(1) in EMPTY_LIST_MESSAGES:
                faults.append("%s: %s" % (stage, match.group(2)))
    unique = sorted(set(faults))
    gate.item("flow-sdc", len(unique), "%d warnings of constraints that match nothing" % len(unique), unique)


def read_lef(paths):
    directions = {}
    sites = {}
    macros = {}
    for path in paths:
        name = layer = site = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER" and name is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "DIRECTION" and name is None and layer:
                    directions[layer] = words[1]
                elif words[0] == "SITE" and name is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and name is None and site:
                    sites[site] = float(words[3])
                    site = None
                elif words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0, 0), "pins": []}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "LAYER":
                    layer = words[1]
                elif pin is not None and words[0] == "RECT":
                    pin["shapes"].append((layer, [float(value) for value in words[1:5]]))
                elif words[0] == "END" and pin is not None and words[1:2] == [pin["name"]]:
                    macros[name]["pins"].append(pin)
                    pin = None
                elif words[0] == "END" and words[1:2] == [name]:
                    name = None
    return directions, sites, macros


def read_def(path):
    design = {"units": 1000.0, "die": None, "rows": [], "tracks": {}, "components": []}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(value) for value in re.findall(r"-?\d+", line)]
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    design["rows"].append((x, y, x + count * step, words[2]))
                elif words[0] == "TRACKS":
                    design["tracks"].setdefault(words[-2], []).append((words[1], int(words[2]), int(words[6])))
                elif words[0] == "COMPONENTS":
                    section = "components"
                elif words[0] == "NETS":
                    return design
            elif line.startswith("END COMPONENTS"):
                section = None
            else:
                statement += line
                if ";" in line:
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
                    place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                    if match:
                        entry = {"name": match.group(1), "cell": match.group(2), "status": None}
                        if place:
                            entry.update(status=place.group(1), x=int(place.group(2)), y=int(place.group(3)),
                                         orient=place.group(4))
                        design["components"].append(entry)
                    statement = ""
    return design


def on_track(value, tracks):
    for _, start, step in tracks:
        if (value - start) % step == 0:
            return True
    return False


def check_macros(gate, definition, lefs):
    directions, sites, masters = read_lef(lefs)
    design = read_def(definition)
    scale = design["units"]
    if not design["rows"]:
        gate.missing("flow-macros", "the rows of the final DEF")
        return
    row_height = round(sites[design["rows"][0][3]] * scale)
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + row_height)

    faults = []
    boxes = []
    for entry in design["components"]:
        master = masters.get(entry["cell"])
        if master is None or master["class"] != "BLOCK":
            continue
        name = entry["name"]
        if entry["status"] is None:
            faults.append("%s is not placed" % name)
            continue
        if entry["orient"] not in ("N", "FN", "S", "FS"):
            faults.append("%s is rotated (%s), so its pins leave their layer's direction" % (name, entry["orient"]))
            continue
        width, height = (round(size * scale) for size in master["size"])
        box = (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)
        boxes.append((name, box))
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            faults.append("%s at (%.3f %.3f) lies outside the core" % (name, box[0] / scale, box[1] / scale))

        flipped = entry["orient"] in ("S", "FS")
        off = 0
        for pin in master["pins"]:
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for layer, rect in pin["shapes"]:
                tracks = [track for track in design["tracks"].get(layer, []) if track[0] == "Y"]
                if directions.get(layer) != "HORIZONTAL" or not tracks:
                    continue
                middle = round((rect[1] + rect[3]) / 2 * scale)
                y = box[1] + (height - middle if flipped else middle)
                if not on_track(y, tracks):
                    off += 1
        if off:
            faults.append("%s has %d pin shapes off their layer's tracks" % (name, off))

    for index, (name, box) in enumerate(boxes):
        for other, second in boxes[index + 1:]:
            if box[0] < second[2] and second[0] < box[2] and box[1] < second[3] and second[1] < box[3]:
                faults.append("%s overlaps %s" % (name, other))
    if not boxes and not faults:
        gate.missing("flow-macros", "every macro of the final DEF")
        return
    gate.item("flow-macros", len(faults), "%d macros, %d faults" % (len(boxes), len(faults)), faults)


def check_layout(gate, build):
    checks = read_text(os.path.join(build, "reports", "final_checks.txt"))
    if checks is None:
        for key in ("flow-placement", "flow-supply", "flow-routing"):
            gate.missing(key, "reports/final_checks.txt")
    else:
        lines = checks.splitlines()
        placement = [line for line in lines if line.startswith("placement ")]
        if placement:
            gate.item("flow-placement", placement != ["placement legal"], placement[0])
        else:
            gate.missing("flow-placement", "the placement line of final_checks.txt")

        grid = [line for line in lines if line.startswith("grid ")]
        pins = re.search(r"^unconnected_supply_pins (\d+)$", checks, re.M)
        if len(grid) < 2 or pins is None:
            gate.missing("flow-supply", "the grid and supply pin lines of final_checks.txt")
        else:
            broken = [line for line in grid if not line.endswith(" connected")]
            unconnected = int(pins.group(1))
            gate.item("flow-supply", unconnected + len(broken),
                      "%d unconnected supply pins, %s" % (unconnected, ", ".join(grid)))

        counts = dict((name, int(value)) for name, value in
                      re.findall(r"^(unrouted_nets|wiring_faults|wiring_rings) (\d+)$", checks, re.M))
        if len(counts) < 3:
            gate.missing("flow-routing", "the unrouted net and wiring lines of final_checks.txt")
        else:
            gate.item("flow-routing", counts["unrouted_nets"] + counts["wiring_faults"],
                      "%d unrouted nets, %d opens, %d rings of wire" %
                      (counts["unrouted_nets"], counts["wiring_faults"], counts["wiring_rings"]))

    drc = read_text(os.path.join(build, "reports", "final_drc.rpt"))
    if drc is None:
        gate.missing("flow-drc", "reports/final_drc.rpt")
    else:
        violations = re.findall(r"^\s*violation type:\s*(.*)$", drc, re.M)
        kinds = {}
        for kind in violations:
            kinds[kind] = kinds.get(kind, 0) + 1
        gate.item("flow-drc", len(violations), "%d router DRC violations" % len(violations),
                  ["%d %s" % (count, kind) for kind, count in sorted(kinds.items())])


def check_slack(gate, build):
    report = read_text(os.path.join(build, "reports", "final_slack.txt"))
    if report is None:
        gate.missing("flow-setup", "reports/final_slack.txt")
        gate.missing("flow-hold", "reports/final_slack.txt")
        return
    for key, side in (("flow-setup", "max"), ("flow-hold", "min")):
        match = re.search(r"^worst slack %s (-?[0-9.]+|INF)" % side, report, re.M)
        if match is None:
            gate.missing(key, "the worst %s slack in final_slack.txt" % side)
            continue
        slack = float(match.group(1).replace("INF", "inf"))
        gate.item(key, slack < 0, "worst %s slack %.2f ps" % ("setup" if side == "max" else "hold", slack))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--stages", nargs="+", default=STAGES, help="stages whose logs are read")
    arguments = parser.parse_args()

    gate = Gate(read_pending(arguments.pending))
    check_constraints(gate, arguments.build, arguments.stages)
    definition = os.path.join(arguments.build, "final.def")
    if os.path.exists(definition):
        check_macros(gate, definition, arguments.lef)
    else:
        gate.missing("flow-macros", "final.def")
    check_layout(gate, arguments.build)
    check_slack(gate, arguments.build)

    print("%-18s %-6s %s" % ("item", "result", "figure"))
    for key, result, figure in gate.rows:
        print("%-18s %-6s %s" % (key, result, figure))
    failed = [key for key, result, _ in gate.rows if result == "fail"]
    if failed:
        print("FAIL flow gate: %s" % " ".join(failed))
        return 1
    print("PASS flow gate")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Rewrites the feed points of sign-off's [power] table from a routed DEF.

    python3 scripts/feed_points.py build/dingle_ed/final.def --toml signoff/dingle_ed.common.toml
"""

import argparse
import re
import sys

WIRE = re.compile(r"(?:\+ ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")


def read_def(path):
    units = None
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                wire = WIRE.search(line)
                if wire and net in straps:
                    width, x, y_start, x_end, y_end = wire.groups()
                    y_end = y_start if y_end == "*" else y_end
                    if x_end not in ("*", x):
                        continue
                    y_low, y_high = sorted((int(y_start) / units, int(y_end) / units))
                    straps[net].append((int(x) / units, int(width) / units / 2, y_low, y_high))
    if die is None or not straps["VDD"] or not straps["VSS"]:
        sys.exit(f"{path}: no DIEAREA or no M9 straps of VDD and VSS")
    return die, straps


def bump_pitch(config):
    with open(config) as lines:
        for line in lines:
            setting = re.match(r"\s*BUMP_PITCH\s*=\s*(\S+)", line)
            if setting:
                return float(setting.group(1))
    sys.exit(f"{config}: no BUMP_PITCH")


def bump_lines(low, high, first, pitch):
    position = first - pitch * int((first - low) // pitch)
    lines = []
    while position <= high:
        if position >= low:
            lines.append(position)
        position += pitch
    return lines


# the bump lattice of flow/grid.tcl: each rail every pitch, the rails half a pitch apart, centred on the die
def feed_points(die, straps, pitch):
    x_low, y_low, x_high, y_high = die
    quarter = pitch / 4
    centre_x = (x_low + x_high) / 2
    centre_y = (y_low + y_high) / 2
    offsets = {"VDD": quarter, "VSS": -quarter}
    points = {}
    for net, offset in offsets.items():
        points[net] = []
        for y in bump_lines(y_low, y_high, centre_y + offset, pitch):
            for x in bump_lines(x_low, x_high, centre_x + offset, pitch):
                under = [strap for strap in straps[net]
                         if abs(strap[0] - x) <= strap[1] and strap[2] <= y <= strap[3]]
                if not under:
                    sys.exit(f"no M9 strap of {net} under the bump at ({x:.3f}, {y:.3f})")
                points[net].append(["M9", round(under[0][0], 3), round(y, 3)])
    return points


def write_toml(path, points):
    with open(path) as source:
        lines = source.read().split("\n")
    for net, net_points in points.items():
        key = f"sources.{net} = "
        found = [index for index, line in enumerate(lines) if line.startswith(key)]
        if len(found) != 1:
            sys.exit(f"{path}: expected one line starting with '{key}'")
        lines[found[0]] = key + format_points(net_points)
    with open(path, "w") as target:
        target.write("\n".join(lines))


def format_points(net_points):
    return "[" + ", ".join(f'["M9", {x:g}, {y:g}]' for _, x, y in net_points) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--toml", help="rewrite the sources lines of this sign-off configuration")
    arguments = parser.parse_args()

    die, straps = read_def(arguments.def_file)
    points = feed_points(die, straps, bump_pitch(arguments.config))
    for net, net_points in points.items():
        print(f"{net}: {len(net_points)} bumps")
    if arguments.toml:
        write_toml(arguments.toml, points)
    else:
        for net, net_points in points.items():
            print(f"sources.{net} = {format_points(net_points)}")


if __name__ == "__main__":
    main()

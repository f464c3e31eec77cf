#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

from defdb import read_lef_macros

LIMIT = 0.25

# fill, decap and tap cells carry no logic, so they are left out of the count whatever their class says.
PHYSICAL = ("FILLER*", "DECAP*", "TAPCELL*")


def components(path):
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    yield match.group(1), match.group(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slvt", default="*_SL")
    arguments = parser.parse_args()

    masters = read_lef_macros(arguments.lef)
    counts = {}
    unknown = set()
    for name, cell in components(arguments.definition):
        master = masters.get(cell)
        if master is None:
            unknown.add(cell)
            continue
        kind = master["class"].split()
        if kind[:1] != ["CORE"] or kind[1:2] in (["WELLTAP"], ["SPACER"]):
            continue
        if any(fnmatch.fnmatch(cell, pattern) for pattern in PHYSICAL):
            continue
        vt = "SLVT" if fnmatch.fnmatch(cell, arguments.slvt) else "other"
        counts[vt] = counts.get(vt, 0) + 1

    if unknown:
        print("FAIL no LEF for %s" % " ".join(sorted(unknown)))
        return 1
    total = sum(counts.values())
    if total == 0:
        print("FAIL no standard cells in %s" % arguments.definition)
        return 1
    share = counts.get("SLVT", 0) / total
    print("%-8s %8s" % ("Vt", "cells"))
    for vt in ("SLVT", "other"):
        print("%-8s %8d" % (vt, counts.get(vt, 0)))
    print("%-8s %8d" % ("total", total))
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print("%s SLVT share %.1f%% of standard cells (limit %.0f%%)" % (verdict, 100 * share, 100 * LIMIT))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

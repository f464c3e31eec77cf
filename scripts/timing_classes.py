#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from collections import defaultdict

CLASSES = ["recurrence", "context select", "shifter", "Exp-Golomb", "queue port", "crossing", "clock gate",
           "other"]
QUEUE_PORT = re.compile(r"^(roi|bg)_q_")
GOLOMB = re.compile(r"\.u_syntax_parser\.(magnitude|golomb_\w+)(\[|\$|/)")
CONTEXT_UNITS = (".u_context_window.", ".u_neighbor_store.")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


# engine units are named down to their submodule, g_engine[N].u_engine.u_NAME
def unit(name):
    cell = instance(name)
    if "/" not in name and "." not in cell:
        return "port"
    parts = cell.split(".")
    if parts[0].startswith("g_engine["):
        depth = 3 if len(parts) > 3 and parts[2].startswith("u_") else 2
        return ".".join(parts[:depth])
    return parts[0] if len(parts) > 1 else "top"


# path classes, first match wins:
#   crossing        launched by a clock other than clk, or either end in a crossing FIFO (u_cross, u_sync_)
#   clock gate      the endpoint is the enable of a clock gate cell (ICG)
#   queue port      a roi_q_* or bg_q_* port at either end, or the endpoint in an entry queue
#   Exp-Golomb      the endpoint is the parser's Exp-Golomb sum or one of its counters (magnitude, golomb_*)
#   shifter         the endpoint is in the bitstream window
#   recurrence      launched by the arithmetic decoder (range, offset and context state), or ending in it from
#                   outside the parser and the context logic
#   context select  either end in the context window or the neighbor store, the endpoint in the parser, or
#                   launched in the parser and ending in the decoder
#   other           anything else
# the decoded bin is the late select of every parser and window register, so a path launched by the decoder
# counts as recurrence wherever it ends.
def path_class(row):
    end = row["endpoint"]
    start = row["startpoint"]
    if row["launch_clock"] not in ("clk", "-") or any(key in end or key in start for key in ("u_cross.", "u_sync_")):
        return "crossing"
    if row["end_cell"].startswith("ICG"):
        return "clock gate"
    if QUEUE_PORT.match(end) or QUEUE_PORT.match(start) or end.startswith(("u_roi_queue.", "u_bg_queue.")):
        return "queue port"
    if GOLOMB.search(end):
        return "Exp-Golomb"
    if ".u_bitstream_window." in end:
        return "shifter"
    context_start = ".u_syntax_parser." in start or any(key in start for key in CONTEXT_UNITS)
    if ".u_arith_decoder." in start or (".u_arith_decoder." in end and not context_start):
        return "recurrence"
    if any(key in end or key in start for key in CONTEXT_UNITS) or ".u_syntax_parser." in end:
        return "context select"
    if ".u_syntax_parser." in start and ".u_arith_decoder." in end:
        return "context select"
    return "other"


def read_flow(path):
    summary = {}
    rows = []
    header = None
    with open(path) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if header is None and fields[0] == "slack":
                header = fields
            elif header is None:
                summary[fields[0]] = fields[1] if len(fields) > 1 else ""
            else:
                row = dict(zip(header, fields))
                row["slack"] = float(row["slack"])
                rows.append(row)
    return summary, rows


# sign-off's sta.tsv and its report_checks listings are both in ns
def read_signoff(path):
    slacks = {}
    endpoint = None
    with open(path) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) >= 7:
                if fields[1] == "max":
                    slacks[fields[5]] = float(fields[4]) * 1000
                continue
            match = re.match(r"Endpoint: (\S+)", line)
            if match:
                endpoint = match.group(1)
            match = re.match(r"\s*(-?[\d.]+)\s+slack \(", line)
            if match and endpoint:
                slacks[endpoint] = float(match.group(1)) * 1000
                endpoint = None
    return slacks


def describe(values):
    values = sorted(values)
    return len(values), values[0], statistics.median(values)


def main():
    parser = argparse.ArgumentParser(description="worst setup endpoints of clk by unit and path class")
    parser.add_argument("report", help="report of scripts/time_layout.tcl")
    parser.add_argument("--signoff", help="sign-off's sta.tsv or setup.rpt of the same layout")
    parser.add_argument("--count", type=int, default=200, help="worst endpoints to group (200)")
    parser.add_argument("--paths", action="store_true", help="also list each endpoint with its class")
    arguments = parser.parse_args()

    summary, rows = read_flow(arguments.report)
    rows = sorted(rows, key=lambda row: row["slack"])[:arguments.count]
    if not rows:
        sys.exit(f"{arguments.report}: no endpoints")
    for key in ("setup_wns", "setup_tns", "hold_wns"):
        if key in summary:
            print(f"{key} {summary[key]} ps")

    groups = defaultdict(list)
    totals = defaultdict(list)
    for row in rows:
        row["class"] = path_class(row)
        row["unit"] = unit(row["endpoint"] if "/" in row["endpoint"] else row["startpoint"])
        groups[(row["unit"], row["class"])].append(row)
        totals[row["class"]].append(row)

    print(f"\nworst {len(rows)} endpoints of clk, slack in ps")
    print(f"{'unit':42} {'class':15} {'count':>5} {'worst':>8} {'median':>8} {'logic':>7} {'wire':>6} {'cells':>5}")
    for (name, kind), members in sorted(groups.items(), key=lambda item: min(row["slack"] for row in item[1])):
        count, worst, median = describe([row["slack"] for row in members])
        logic = statistics.median(float(row["logic"]) for row in members)
        wire = statistics.median(float(row["wire"]) for row in members)
        cells = statistics.median(int(row["cells"]) for row in members)
        print(f"{name:42} {kind:15} {count:5} {worst:8.1f} {median:8.1f} {logic:7.1f} {wire:6.1f} {cells:5.0f}")

    print(f"\n{'class':15} {'count':>5} {'worst':>8} {'median':>8}")
    for kind in CLASSES:
        if totals[kind]:
            count, worst, median = describe([row["slack"] for row in totals[kind]])
            print(f"{kind:15} {count:5} {worst:8.1f} {median:8.1f}")

    if arguments.paths:
        print()
        for row in rows:
            print(f"{row['slack']:8.2f}  {row['class']:15} {row['endpoint']}  <-  {row['startpoint']}")

    if not arguments.signoff:
        return
    signoff = read_signoff(arguments.signoff)
    differences = []
    for row in rows:
        key = row["endpoint"] if row["endpoint"] in signoff else instance(row["endpoint"])
        if key in signoff:
            differences.append(row["slack"] - signoff[key])
    print(f"\nflow minus sign-off slack on {len(differences)} shared endpoints of {len(rows)}")
    if len(differences) < 2:
        return
    quartiles = statistics.quantiles(differences, n=4)
    print(f"median {statistics.median(differences):+.1f} ps, quartiles {quartiles[0]:+.1f} to {quartiles[2]:+.1f} ps, "
          f"range {min(differences):+.1f} to {max(differences):+.1f} ps")


if __name__ == "__main__":
    main()

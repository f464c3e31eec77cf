#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIMIT = 0.15
BUSY_SHARE = 0.8
WINDOW_NS = 20000
SETTLE_NS = 1000
ANNOTATED_SHARE = 0.99
LAYOUT_ENV = ("TECH_LEF", "CELL_LEFS", "MACRO_LEFS", "SLOW_LIBS", "PLATFORM_DIR")


def fail(message):
    print(f"idle_power: {message}")
    print("IDLE POWER FAIL")
    sys.exit(1)


# the netlist starts from random register values, as in silicon: from unknowns, selects between two equal
# values on an unknown select stay unknown in gates, although the RTL resolves them
def simulate(sources, plusargs, log):
    environment = dict(os.environ, NETLIST_START="random")
    with open(log, "w") as output:
        run = subprocess.run(["tools/simulate_netlist.sh", "power_harness", *sources, *plusargs],
                             stdout=output, stderr=subprocess.STDOUT, env=environment)
    with open(log) as output:
        text = output.read()
    return run.returncode, text


def figure(text, name, log):
    found = re.findall(rf"^FIGURE {name} (\d+)$", text, re.M)
    if len(found) != 1:
        fail(f"{len(found)} lines of FIGURE {name} in {log}")
    return int(found[0])


# the longest stretch of whole microseconds in which the queues take at least BUSY_SHARE of the busiest
# microsecond's entries, less SETTLE_NS at each end, and at most WINDOW_NS from its middle
def busy_window(text, log):
    counts = [(int(end), int(entries)) for end, entries in
              re.findall(r"^ACTIVITY (\d+) ns: (\d+) entries", text, re.M)]
    if not counts:
        fail(f"no ACTIVITY lines in {log}")
    threshold = BUSY_SHARE * max(entries for _, entries in counts)
    best = (0, 0)
    start = None
    for end, entries in counts + [(None, 0)]:
        if entries >= threshold:
            start = end - 1000 if start is None else start
            last = end
        elif start is not None:
            best = max(best, (start, last), key=lambda span: span[1] - span[0])
            start = None
    first, last = best[0] + SETTLE_NS, best[1] - SETTLE_NS
    if last - first > WINDOW_NS:
        middle = (first + last) // 2
        first, last = middle - WINDOW_NS // 2, middle + WINDOW_NS // 2
    if last - first < 5000:
        fail(f"the workload is busy for only {last - first} ns in {log}")
    return first, last


def power_table(text, run, log):
    part = text.split(f"POWER {run}\n", 1)
    if len(part) != 2:
        fail(f"no power report for the {run} run in {log}")
    groups = {}
    for line in part[1].splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            groups[fields[0]] = float(fields[4])
            if fields[0] == "Total":
                break
    if set(groups) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
        fail(f"the {run} power report in {log} could not be read")
    cells = groups["Total"] - groups["Macro"] - groups["Pad"]
    parts = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    if abs(cells - parts) > 1e-3 * groups["Total"] or cells <= 0:
        fail(f"the {run} power groups in {log} do not add up")
    return groups, cells


def annotation(text, run, log):
    part = text.split(f"ACTIVITY {run}\n", 1)
    if len(part) != 2:
        fail(f"no activity annotation for the {run} run in {log}")
    counts = {}
    for line in part[1].splitlines():
        fields = line.split()
        if len(fields) != 2 or not fields[1].isdigit():
            break
        counts[fields[0]] = int(fields[1])
    total = sum(counts.values())
    if not total or "unannotated" not in counts:
        fail(f"the {run} activity annotation in {log} could not be read")
    return 1 - counts["unannotated"] / total, total


def main():
    build = os.environ.get("BUILD", "build/dingle_ed")
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.path.join(build, "final.v"))
    parser.add_argument("--def", dest="layout", default=os.path.join(build, "final.def"))
    parser.add_argument("--work", default=os.path.join(build, "idle_power"))
    parser.add_argument("--log", default=os.environ.get("LOG"))
    args = parser.parse_args()
    os.chdir(ROOT)

    for path in (args.netlist, args.layout):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    missing = [name for name in LAYOUT_ENV if not os.environ.get(name)]
    if missing:
        fail(f"{' '.join(missing)} not set, run it as make check-idle-power")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # cell models and sources
    models = os.path.join(work, "cells.v")
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    subprocess.run([sys.executable, "checks/cell_models.py", "--netlist", args.netlist, "--kit", kit,
                    "--macros", "macros", "--out", models], check=True)
    with open(os.environ.get("DESIGN_JSON", "design.json")) as design:
        bench = json.load(design)["bench"]
    sources = [models] + sorted(f"macros/{name}" for name in os.listdir("macros") if name.endswith(".v"))
    sources += [args.netlist, *bench["files"], "checks/power_harness.sv"]

    # both runs as the bench's run list gives them, with the cases of a revision where it names one
    runs = {}
    for run in ("idle", "workload"):
        found = [line.split() for line in bench["plusargs"] if f"+test={run}" in line.split()]
        if not found:
            fail(f"the bench has no +test={run} run")
        runs[run] = [word for word in found[0] if not word.startswith("+next=")]

    # windows from whole runs
    windows = {}
    for run, plusargs in runs.items():
        log = os.path.join(work, f"{run}_whole.log")
        code, text = simulate(sources, plusargs, log)
        if code != 0 or "BENCH PASS" not in text:
            fail(f"the {run} run of the netlist did not pass (code {code}), see {log}")
        if run == "idle":
            windows[run] = (figure(text, "idle_start_ns", log), figure(text, "idle_end_ns", log))
        else:
            windows[run] = busy_window(text, log)

    # activity over each window
    for run, plusargs in runs.items():
        first, last = windows[run]
        log = os.path.join(work, f"{run}_window.log")
        vcd = os.path.join(work, f"{run}.vcd")
        window = [f"+dump_from_ns={first}", f"+dump_to_ns={last}", f"+vcd={vcd}"]
        code, text = simulate(sources, plusargs + window, log)
        if code != 0 or f"WINDOW end {last} ns" not in text or not os.path.getsize(vcd):
            fail(f"the {run} run did not reach the end of its window (code {code}), see {log}")
        if run == "idle" and figure(text, "idle_start_ns", log) != first:
            fail(f"the idle window moved between the two runs, see {log}")

    # power at SS
    log = args.log or os.path.join(work, "power.log")
    os.makedirs(os.path.dirname(os.path.abspath(log)), exist_ok=True)
    environment = dict(os.environ, POWER_DEF=args.layout, POWER_WORK=work)
    with open(log, "w") as output:
        code = subprocess.run(["tools/layout_script.sh", "checks/idle_power.tcl"], env=environment,
                              stdout=output, stderr=subprocess.STDOUT).returncode
    with open(log) as output:
        text = output.read()
    if code != 0:
        fail(f"power analysis ended with code {code}, see {log}")

    results = {}
    print(f"{'run':<9} {'window (ns)':>15} {'annotated':>10} {'sequential':>11} {'combinational':>14} "
          f"{'clock':>8} {'cells (mW)':>11} {'macros (mW)':>12}")
    for run in runs:
        share, pins = annotation(text, run, log)
        if share < ANNOTATED_SHARE:
            fail(f"only {share:.1%} of {pins} pins have activity from the {run} dump, see {log}")
        groups, cells = power_table(text, run, log)
        results[run] = cells
        first, last = windows[run]
        print(f"{run:<9} {f'{first}-{last}':>15} {share:>10.2%} {groups['Sequential'] * 1e3:>11.3f} "
              f"{groups['Combinational'] * 1e3:>14.3f} {groups['Clock'] * 1e3:>8.3f} {cells * 1e3:>11.3f} "
              f"{groups['Macro'] * 1e3:>12.3f}")

    ratio = results["idle"] / results["workload"]
    print(f"standard cells at SS 0.63 V 100 C, macros left out: idle {results['idle'] * 1e3:.3f} mW, "
          f"full load {results['workload'] * 1e3:.3f} mW")
    print(f"idle over full load {ratio:.1%}, limit {LIMIT:.0%}")
    if ratio > LIMIT:
        print("IDLE POWER FAIL")
        sys.exit(1)
    print("IDLE POWER PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 16
MARGIN = 300


def fail(message):
    print(f"scan_shift: {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def main():
    build = os.environ.get("BUILD", "build/dingle_ed")
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.path.join(build, "final.v"))
    parser.add_argument("--chains", default=os.path.join(build, "reports", "scan_chains.txt"))
    parser.add_argument("--work", default=os.path.join(build, "scan_shift"))
    parser.add_argument("--log", default=os.environ.get("LOG"))
    args = parser.parse_args()
    os.chdir(ROOT)
    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # expected lengths
    lengths = collections.Counter()
    with open(args.chains) as listing:
        for line in listing:
            if line.strip():
                lengths[int(line.split()[0])] += 1
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{args.chains} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    with open(args.netlist) as netlist:
        scan_flops = len(re.findall(r"^\s*SDFH\w+\s", netlist.read(), re.M))
    if scan_flops != sum(lengths.values()):
        fail(f"{args.netlist} has {scan_flops} scan flops, the chains list {sum(lengths.values())}")

    # cell models
    os.makedirs(args.work, exist_ok=True)
    models = os.path.join(args.work, "cells.v")
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    subprocess.run([sys.executable, "checks/cell_models.py", "--netlist", args.netlist, "--kit", kit,
                    "--macros", "macros", "--out", models], check=True)

    # shift
    shifts = max(lengths.values()) + MARGIN
    sources = [models] + sorted(f"macros/{name}" for name in os.listdir("macros") if name.endswith(".v"))
    sources += [args.netlist, "checks/scan_shift_tb.sv"]
    log = args.log or os.path.join(args.work, "simulation.log")
    os.makedirs(os.path.dirname(os.path.abspath(log)), exist_ok=True)
    with open(log, "w") as output:
        run = subprocess.run(["tools/simulate_netlist.sh", "scan_shift_tb", *sources, f"+shifts={shifts}"],
                             stdout=output, stderr=subprocess.STDOUT)
    with open(log) as output:
        measured = {int(chain): (int(latency), int(polarity))
                    for chain, latency, polarity in re.findall(r"^CHAIN (\d+) (-?\d+) (-?\d+)$", output.read(), re.M)}
    if run.returncode != 0 or len(measured) != CHAINS:
        fail(f"the simulation ended with code {run.returncode} and measured {len(measured)} chains, see {log}")

    # every flop has only QN, so a chain of odd length returns the pattern inverted
    failed = 0
    print(f"{'chain':>5} {'clock':>10} {'flops':>6} {'shifts':>7} {'inverted':>9}  result")
    for chain in range(CHAINS):
        length = lengths[chain]
        latency, polarity = measured[chain]
        passed = latency == length and polarity == length % 2
        failed += not passed
        clock = "fabric_clk" if chain == 0 else "clk"
        shown = str(latency) if latency > 0 else "none"
        inverted = {0: "no", 1: "yes"}.get(polarity, "-")
        print(f"{chain:>5} {clock:>10} {length:>6} {shown:>7} {inverted:>9}  {'pass' if passed else 'FAIL'}")

    print(f"{CHAINS - failed} of {CHAINS} chains shift {shifts} pattern bits through {args.netlist}")
    if failed:
        print("SCAN SHIFT FAIL")
        sys.exit(1)
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()

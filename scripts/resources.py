#!/usr/bin/env python3
"""Run a command and log the machine's resources while it runs.

    resources.py --log FILE [--every S] [--disk PATH] [--top N] -- COMMAND ...

Every S seconds (default 60) one line goes to FILE: the time, the machine's available memory
(MemAvailable), the free space of the file system that holds PATH (default: the current folder),
and the resident memory of the command's whole process tree. With --top N, the N largest
processes of the tree follow on the same line (resident MB and the first words of the command).
At the end, the lowest available memory, the lowest free disk and the tree's peak are written to
FILE and to standard output, and the command's exit status is returned.
"""
import argparse
import os
import shutil
import signal
import subprocess
import sys
import time


def meminfo_available_mb():
    with open("/proc/meminfo") as f:
        for line in f:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) // 1024
    raise RuntimeError("MemAvailable missing from /proc/meminfo")


def processes():
    """pid -> (ppid, rss_mb, command)"""
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as f:
                stat = f.read()
            with open(f"/proc/{entry}/cmdline", "rb") as f:
                cmd = f.read().replace(b"\0", b" ").decode(errors="replace").strip()
        except OSError:
            continue
        # the command name may hold spaces and parentheses: split after the last ')'
        fields = stat[stat.rfind(")") + 2:].split()
        ppid = int(fields[1])
        rss_mb = int(fields[21]) * os.sysconf("SC_PAGE_SIZE") // (1024 * 1024)
        table[int(entry)] = (ppid, rss_mb, cmd)
    return table


def tree(table, root):
    children = {}
    for pid, (ppid, _, _) in table.items():
        children.setdefault(ppid, []).append(pid)
    found, stack = [], [root]
    while stack:
        pid = stack.pop()
        if pid in table:
            found.append(pid)
        stack.extend(children.get(pid, []))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--every", type=float, default=60)
    parser.add_argument("--disk", default=".")
    parser.add_argument("--top", type=int, default=0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")

    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    log = open(args.log, "w", buffering=1)
    log.write("# time\tavailable_mb\tfree_disk_gb\ttree_rss_mb" + ("\ttop processes" if args.top else "") + "\n")
    child = subprocess.Popen(command)
    # pass an interrupt or a stop request on to the command
    for sig in (signal.SIGINT, signal.SIGTERM):
        signal.signal(sig, lambda s, f: child.send_signal(s))
    low_mem = low_disk = None
    peak = 0
    while True:
        table = processes()
        pids = tree(table, child.pid)
        rss = sum(table[p][1] for p in pids)
        avail = meminfo_available_mb()
        disk = shutil.disk_usage(args.disk).free / 1e9
        low_mem = avail if low_mem is None else min(low_mem, avail)
        low_disk = disk if low_disk is None else min(low_disk, disk)
        peak = max(peak, rss)
        line = f"{time.strftime('%H:%M:%S')}\t{avail}\t{disk:.1f}\t{rss}"
        if args.top:
            largest = sorted(pids, key=lambda p: -table[p][1])[:args.top]
            line += "\t" + " | ".join(f"{table[p][1]} {' '.join(table[p][2].split()[:6])[:120]}" for p in largest)
        log.write(line + "\n")
        try:
            status = child.wait(timeout=args.every)
            break
        except subprocess.TimeoutExpired:
            pass
    summary = (f"lowest available memory {low_mem} MB, lowest free disk {low_disk:.1f} GB, "
               f"peak of the command's processes {peak} MB, sampled every {args.every:g} s")
    log.write("# " + summary + "\n")
    print(summary)
    return status


if __name__ == "__main__":
    sys.exit(main())

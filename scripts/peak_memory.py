#!/usr/bin/env python3
# Peak memory of a command and its children

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path


def children(pid, table):
    found = [pid]
    for child in table.get(pid, []):
        found += children(child, table)
    return found


def tree_rss_kib(root):
    table = {}
    rss = {}
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            fields = (entry / "stat").read_text().rsplit(")", 1)[1].split()
            status = (entry / "status").read_text()
        except OSError:
            continue
        table.setdefault(int(fields[1]), []).append(int(entry.name))
        for line in status.splitlines():
            if line.startswith("VmRSS:"):
                rss[int(entry.name)] = int(line.split()[1])
    return sum(rss.get(pid, 0) for pid in children(root, table))


def available_kib():
    for line in Path("/proc/meminfo").read_text().splitlines():
        if line.startswith("MemAvailable:"):
            return int(line.split()[1])
    sys.exit("peak_memory: FAIL, /proc/meminfo gives no MemAvailable")


def main():
    parser = argparse.ArgumentParser(description="Run a command and report the peak resident memory of its process tree.")
    parser.add_argument("--interval", type=float, default=1.0, help="seconds between samples")
    parser.add_argument("--log", required=True, help="file for one sample a line")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.command[:1] == ["--"]:
        args.command = args.command[1:]
    if not args.command:
        sys.exit("peak_memory: FAIL, no command given")

    # Sample the tree's resident set and the machine's available memory
    started = time.time()
    process = subprocess.Popen(args.command)
    peak = (0, 0.0)
    lowest = (available_kib(), 0.0)
    with open(args.log, "w") as log:
        log.write("seconds\ttree_rss_mib\tavailable_mib\n")
        while process.poll() is None:
            elapsed = time.time() - started
            rss = tree_rss_kib(process.pid)
            available = available_kib()
            log.write(f"{elapsed:.0f}\t{rss // 1024}\t{available // 1024}\n")
            log.flush()
            peak = max(peak, (rss, elapsed))
            lowest = min(lowest, (available, elapsed))
            time.sleep(args.interval)

    # Report
    total = os.sysconf("SC_PAGE_SIZE") * os.sysconf("SC_PHYS_PAGES") // 1024
    print(f"peak_memory: peak tree RSS {peak[0] / 1048576:.2f} GiB at {peak[1]:.0f} s, "
          f"lowest available {lowest[0] / 1048576:.2f} of {total / 1048576:.2f} GiB at {lowest[1]:.0f} s, "
          f"{time.time() - started:.0f} s, exit {process.returncode}")
    if peak[0] == 0:
        sys.exit("peak_memory: FAIL, no sample of the command's memory was taken")
    sys.exit(process.returncode)


if __name__ == "__main__":
    main()

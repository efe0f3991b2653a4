#!/usr/bin/env python3
"""Run a command (after --) and record the peak resident memory of it and all its descendants."""

import argparse
import os
import subprocess
import sys
import time


def children_table():
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        table.setdefault(int(fields[1]), []).append(int(entry))
    return table


def resident_kib(pid):
    try:
        with open(f"/proc/{pid}/status") as handle:
            for line in handle:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1])
    except OSError:
        pass
    return 0


def tree_kib(root):
    table = children_table()
    total = 0
    pending = [root]
    while pending:
        pid = pending.pop()
        total += resident_kib(pid)
        pending.extend(table.get(pid, []))
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("record", help="file that receives the peak, in GB")
    parser.add_argument("--interval", type=float, default=2.0, help="seconds between samples")
    if "--" not in sys.argv:
        parser.error("give the command after --")
    split = sys.argv.index("--")
    arguments = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        parser.error("no command given")

    process = subprocess.Popen(command)
    peak = 0
    start = time.time()
    while process.poll() is None:
        peak = max(peak, tree_kib(process.pid))
        time.sleep(arguments.interval)
    minutes = (time.time() - start) / 60.0

    with open(arguments.record, "w") as handle:
        handle.write(f"peak_memory_gb {peak / 1048576.0:.1f}\n")
        handle.write(f"minutes {minutes:.1f}\n")
        handle.write(f"exit {process.returncode}\n")
    sys.exit(process.returncode)


if __name__ == "__main__":
    main()

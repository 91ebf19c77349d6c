#!/usr/bin/env python3
# ==============================================================
# peak_memory.py
# Peak resident memory of a command and its children
# ==============================================================
"""Usage: peak_memory.py OUT COMMAND [ARG ...]

Runs the command, samples the resident memory of it and every process
below it each second, and writes the peak in GB and the wall time in
seconds to OUT. Exits with the command's status."""

import os
import subprocess
import sys
import time


def children_map():
    parents = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            parents.setdefault(int(fields[1]), []).append(int(entry))
        except (OSError, IndexError):
            continue
    return parents


def resident_kb(pid):
    try:
        with open(f"/proc/{pid}/status") as handle:
            for line in handle:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1])
    except OSError:
        pass
    return 0


def tree_kb(root):
    parents = children_map()
    total = 0
    todo = [root]
    while todo:
        pid = todo.pop()
        total += resident_kb(pid)
        todo.extend(parents.get(pid, []))
    return total


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    out = sys.argv[1]
    start = time.time()
    process = subprocess.Popen(sys.argv[2:])
    peak = 0
    while process.poll() is None:
        peak = max(peak, tree_kb(process.pid))
        time.sleep(1.0)
    wall = time.time() - start
    with open(out, "w") as handle:
        handle.write(f"peak_gb {peak / 1048576:.1f}\nwall_s {wall:.0f}\n")
    sys.exit(process.returncode)


if __name__ == "__main__":
    main()

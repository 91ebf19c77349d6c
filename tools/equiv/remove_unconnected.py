#!/usr/bin/env python3
# ==============================================================
# remove_unconnected.py
# Copy a netlist without instances that connect nothing
# ==============================================================
"""Usage: remove_unconnected.py IN.v OUT.v

Instances written with an empty pin list (taps, fillers and decaps of
the layout) go. They carry no signal, so the copy computes what the
netlist computes. Every other instance stays, spare cells included.
"""
import collections
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()

    # Instances without connections
    empty = re.compile(r"^[ \t]*(?!module\b)(?P<cell>[A-Za-z_][\w$]*)[ \t]+(?P<name>\\\S+[ \t]|[A-Za-z_][\w$]*)[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", re.M)
    removed = collections.Counter(match.group("cell") for match in empty.finditer(text))
    text = empty.sub("", text)

    with open(target, "w") as handle:
        handle.write(text)
    for cell, count in sorted(removed.items()):
        print(f"remove_unconnected: {count:7d} {cell}")
    print(f"remove_unconnected: {sum(removed.values())} instances without connections removed -> {target}")


if __name__ == "__main__":
    main()

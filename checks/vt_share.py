#!/usr/bin/env python3
# ==============================================================
# vt_share.py
# SLVT share of the layout's standard cells
# ==============================================================
"""Usage: vt_share.py LAYOUT.def [--limit PERCENT] [--macros NAME,...]

Counts the standard cells of the layout's COMPONENTS section by threshold
voltage and fails when SLVT cells are more than the limit (35% unless
given). Every logic, sequential, clock-tree, repair, tie and spare cell
counts. Taps, fillers and decaps are physical only and macros are no
standard cells, so these are listed apart and left out of the share.
A cell of any other flavour fails the check, as does a file that is
missing or a COMPONENTS section that cannot be read in full."""

import argparse
import json
import sys

FLAVOURS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT"}
PHYSICAL = {"TAPCELL": "taps", "FILLER": "fillers", "DECAP": "decaps"}
SEQUENTIAL = ("DFF", "SDF", "DLL", "DHL", "ICG")


def fail(text):
    print(f"vt-share: FAIL: {text}")
    sys.exit(1)


def design_macros():
    try:
        return set(json.load(open("design.json"))["macros"])
    except (OSError, KeyError, ValueError):
        return set()


# --------------------------------------------------------------
# COMPONENTS section
# --------------------------------------------------------------

def read_components(path):
    try:
        lines = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    declared, components, statement = None, [], []
    with lines:
        for line in lines:
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) < 2 or not words[1].isdigit():
                        fail(f"unreadable COMPONENTS line: {line.strip()}")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement and statement[-1] == ";":
                if statement[0] != "-" or len(statement) < 4:
                    fail(f"unparsed component: {' '.join(statement)}")
                components.append((statement[1], statement[2]))
                statement = []
        else:
            fail("no COMPONENTS section" if declared is None else "COMPONENTS section has no end")
    if statement:
        fail(f"unterminated component: {' '.join(statement)}")
    if len(components) != declared:
        fail(f"COMPONENTS declares {declared} instances, {len(components)} read")
    return components


# --------------------------------------------------------------
# Counts
# --------------------------------------------------------------

def flavour(master):
    for suffix, name in FLAVOURS.items():
        if master.endswith(suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=35.0)
    parser.add_argument("--macros", default=None)
    options = parser.parse_args()
    macros = set(options.macros.split(",")) if options.macros else design_macros()

    components = read_components(options.def_file)
    cells = {"SLVT": 0, "LVT": 0}
    sequential = {"SLVT": 0, "LVT": 0}
    clock_tree = {"SLVT": 0, "LVT": 0}
    apart = {"taps": 0, "fillers": 0, "decaps": 0, "macros": 0}
    unknown = {}
    for name, master in components:
        kind = next((group for prefix, group in PHYSICAL.items() if master.startswith(prefix)), None)
        if kind:
            apart[kind] += 1
            continue
        if master in macros:
            apart["macros"] += 1
            continue
        vt = flavour(master)
        if vt is None:
            unknown[master] = unknown.get(master, 0) + 1
            continue
        cells[vt] += 1
        if master.startswith(SEQUENTIAL):
            sequential[vt] += 1
        if name.startswith("clkbuf_"):
            clock_tree[vt] += 1

    counted = cells["SLVT"] + cells["LVT"] + sum(unknown.values())
    print(f"vt-share: {options.def_file}")
    print(f"  {'':<22}{'SLVT':>9}{'LVT':>9}{'total':>9}")
    for label, counts in (("sequential", sequential), ("clock tree buffers", clock_tree), ("cells", cells)):
        print(f"  {label:<22}{counts['SLVT']:>9}{counts['LVT']:>9}{counts['SLVT'] + counts['LVT']:>9}")
    for master, number in sorted(unknown.items()):
        print(f"  {'other flavour':<22}{master} x {number}")
    print("  left out: " + ", ".join(f"{number} {kind}" for kind, number in apart.items()))

    if not counted:
        fail("no standard cells counted")
    share = 100.0 * cells["SLVT"] / counted
    print(f"  SLVT share {share:.2f}% of {counted} cells, limit {options.limit:g}%")
    if unknown:
        fail(f"cells of another flavour than SLVT or LVT: {sum(unknown.values())}")
    if share > options.limit:
        fail(f"SLVT share {share:.2f}% over {options.limit:g}%")
    print("vt-share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================
# def_names.py
# Escaped bus brackets in a layout's cell and net names
# ==============================================================
"""Usage: def_names.py LAYOUT.def

Fails on a cell or net name that carries a bracket escaped twice, or a
net that is not a port with a bare bracket. Either reads as another
name, or as a bus bit, in the netlist and the SPEF, whose parasitics
then miss that cell's pins."""

import re
import sys

if len(sys.argv) != 2:
    sys.exit(__doc__)

path = sys.argv[1]
try:
    text = open(path).read()
except OSError as error:
    sys.exit(f"def-names: FAIL: {error}")

def section(name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        sys.exit(f"def-names: FAIL: no {name} section in {path}")
    return found.group(1)

ports = set(re.findall(r"^\s*- (\S+) \+ NET", section("PINS"), re.M))
cells = re.findall(r"^\s*- (\S+) \S+", section("COMPONENTS"), re.M)
nets = re.findall(r"^\s*- (\S+)", section("NETS"), re.M)

twice = [name for name in cells + nets if "\\\\[" in name or "\\\\]" in name]
bare_cells = [name for name in cells if re.search(r"(?<!\\)\[", name)]
bare_nets = [name for name in nets if re.search(r"(?<!\\)\[", name) and name not in ports]

print(f"def-names: {path}: {len(cells)} cells, {len(nets)} nets")
problems = [("escaped twice", twice), ("cells with a bare bracket", bare_cells),
            ("nets with a bare bracket that are no port", bare_nets)]
failed = False
for label, names in problems:
    if names:
        failed = True
        print(f"def-names: {len(names)} {label}, such as {names[0]}")
print("def-names: FAIL" if failed else "def-names: PASS")
sys.exit(1 if failed else 0)

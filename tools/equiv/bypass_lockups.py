#!/usr/bin/env python3
# ==============================================================
# bypass_lockups.py
# Copy a netlist with scan lockup latches as buffers
# ==============================================================
"""Usage: bypass_lockups.py IN.v OUT.v PATTERN

Each latch (DLL, DHL) whose instance name matches PATTERN (shell style,
such as scan_lockup_*) becomes a buffer from its D to its Q. The copy is
refused unless Q reaches nothing but SI pins of scan flops, directly or
through buffers and inverters. With scan_en held at 0 no flop reads SI,
so the copy computes what the netlist computes, and has no register
that the synthesized netlist lacks.
"""
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(?P<cell>[A-Za-z_]\w*)[ \t]+(?P<name>[A-Za-z_][\w$]*|\\\S+)[ \t]*\((?P<pins>[^;]*)\)[ \t]*;", re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^(DLL|DHL)\w*_ASAP7_75t_(?P<vt>\w+)$")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, pattern = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()

    # Ports and the loads of each net
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    ports = {port.strip() for port in header.group(1).split(",")} if header else set()
    loads = {}
    latches = []
    for match in INSTANCE.finditer(text):
        if match.group("cell") in ("module", "endmodule"):
            continue
        pins = dict(PIN.findall(match.group("pins")))
        for pin, net in pins.items():
            if pin not in ("Y", "Q", "QN"):
                loads.setdefault(net, []).append((match.group("cell"), match.group("name"), pin, pins))
        if fnmatch.fnmatchcase(match.group("name"), pattern):
            if not LATCH.match(match.group("cell")):
                sys.exit(f"bypass_lockups: {match.group('name')} is a {match.group('cell')}, not a latch")
            latches.append((match, pins))
    if not latches:
        print(f"bypass_lockups: no instance matches {pattern}, copy unchanged")

    # Fan-out of each latch, then the swap from the end of the file
    for match, pins in reversed(latches):
        name = match.group("name")
        nets, seen = [pins["Q"]], set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.split("[")[0].strip() in ports:
                sys.exit(f"bypass_lockups: {name} reaches the port {net}")
            for cell, load, pin, load_pins in loads.get(net, []):
                if THROUGH.match(cell) and pin == "A":
                    nets.append(load_pins["Y"])
                elif cell.startswith("SDF") and pin == "SI":
                    print(f"bypass_lockups: {name} reaches {load}.SI")
                else:
                    sys.exit(f"bypass_lockups: {name} reaches {load}.{pin} ({cell}), not a scan input")
        vt = LATCH.match(match.group("cell")).group("vt")
        buffer = f"BUFx2_ASAP7_75t_{vt} {name} (.A({pins['D']}), .Y({pins['Q']}));"
        text = text[:match.start("cell")] + buffer + text[match.end():]
        print(f"bypass_lockups: {name} {match.group('cell')} -> buffer from {pins['D']} to {pins['Q']}")

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================
# hold_ends.py
# Hold buffers of a routed netlist, by the kind of end they pad
# ==============================================================
"""Usage: hold_ends.py NETLIST [NETLIST ...]

Reads a flat netlist written by the layout flow, follows the output of
every hold buffer (instances named hold*, as the hold repair names them)
forward through further buffers and inverters to the pins that they
feed, and counts the buffers by the kind of end: an SRAM input, a register's data
or scan input, a clock gate's enable, an output port, or other logic. A
buffer whose chain reaches several kinds counts once, under the first
kind of that list that it reaches. It also counts the SRAM input pins
reached. Exits 1 on a netlist with no hold buffer or no instance."""

import re
import sys

KINDS = ["sram input", "register input", "clock gate enable", "output port", "other logic"]


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for statement in text.split(";"):
        yield " ".join(statement.split())


def name(token):
    return token[1:].strip() if token.startswith("\\") else token.strip()


def connections(body):
    """The (pin, value) pairs of .PIN(value), with balanced parentheses."""
    pairs = []
    position = 0
    while True:
        match = re.compile(r"\.(\w+)\s*\(").search(body, position)
        if not match:
            return pairs
        depth = 1
        index = match.end()
        while depth and index < len(body):
            if body[index] == "(":
                depth += 1
            elif body[index] == ")":
                depth -= 1
            index += 1
        pairs.append((match.group(1), body[match.end():index - 1].strip()))
        position = index


def read(path):
    with open(path) as handle:
        text = handle.read()
    outputs = set()
    instances = {}
    aliases = {}
    for statement in statements(text):
        if statement.startswith("output "):
            body = re.sub(r"^output\s+(\[[^\]]*\]\s*)?", "", statement)
            for port in body.split(","):
                outputs.add(name(port))
            continue
        if statement.startswith("assign "):
            match = re.match(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
            if match:
                aliases.setdefault(name(match.group(2)), []).append(name(match.group(1)))
            continue
        if statement.startswith(("input ", "wire ", "module ", "endmodule")):
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not match or match.group(1) in ("module", "wire", "input", "output", "assign"):
            continue
        master, inst, body = match.groups()
        pins = {}
        for pin, value in connections(body):
            nets = value[1:-1].split(",") if value.startswith("{") else [value]
            for index, net in enumerate(nets):
                if net.strip():
                    pins[pin if len(nets) == 1 else f"{pin}[{index}]"] = name(net)
        instances[name(inst)] = (master, pins)
    # a net assigned to an output port ends at that port
    for net, targets in aliases.items():
        if any(target in outputs or target.split("[")[0] in outputs for target in targets):
            outputs.add(net)
    return outputs, instances


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}


def classify(outputs, instances):
    loads = {}
    for inst, (master, pins) in instances.items():
        for pin, net in pins.items():
            if master.startswith("fakeram"):
                if pin.startswith("rd_out"):
                    continue
            elif pin.split("[")[0] in OUTPUT_PINS:
                continue
            loads.setdefault(net, []).append((inst, master, pin))
    holds = [inst for inst in instances if inst.startswith("hold")]
    counts = dict.fromkeys(KINDS, 0)
    sram_pins = set()
    for inst in holds:
        reached = set()
        todo = [instances[inst][1].get("Y")]
        seen = set()
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in outputs or net.split("[")[0] in outputs:
                reached.add("output port")
            for load, master, pin in loads.get(net, []):
                if load.startswith("hold") or master.startswith(("BUF", "INV")):
                    todo.append(instances[load][1].get("Y"))
                elif master.startswith("fakeram"):
                    reached.add("sram input")
                    sram_pins.add((load, pin))
                elif master.startswith(("SDFH", "DFF", "DHL", "DLL")):
                    reached.add("register input")
                elif master.startswith("ICG"):
                    reached.add("clock gate enable")
                else:
                    reached.add("other logic")
        kind = next((k for k in KINDS if k in reached), "other logic")
        counts[kind] += 1
    return len(holds), counts, len(sram_pins)


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    status = 0
    for path in sys.argv[1:]:
        outputs, instances = read(path)
        total, counts, sram_pins = classify(outputs, instances)
        if not instances or not total:
            print(f"{path}: FAIL, {len(instances)} instances and {total} hold buffers read")
            status = 1
            continue
        parts = ", ".join(f"{kind} {counts[kind]}" for kind in KINDS)
        print(f"{path}: {total} hold buffers of {len(instances)} instances; by end: {parts}; "
              f"SRAM input pins padded: {sram_pins}")
    sys.exit(status)


if __name__ == "__main__":
    main()

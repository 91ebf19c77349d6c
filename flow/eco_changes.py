#!/usr/bin/env python3
# ==============================================================
# eco_changes.py
# Base cells that the parity ECO changed, by cause
# ==============================================================
"""Usage: eco_changes.py --base DEF --eco DEF --patch CONES.tcl --record RPT --except TOML --lef LEF..."""

import argparse
import bisect
import re
import sys
import tomllib
from collections import defaultdict

FILL = re.compile(r"^(FILLERxp5|FILLER|DECAPx1|DECAPx2|DECAPx4|DECAPx6|DECAPx10)_ASAP7_75t_(L|SL)$")
KEPT = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram)")
SEQUENTIAL = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUF|INV)")
SPARE = re.compile(r"^spare_[a-z]+_\d+$")

# A renamed spare flop lies within this distance of its base place, and a
# shifted cell counts as beside a change when a new or resized cell stands
# in its row this close.
RENAME_REACH_UM = 1.0
BESIDE_UM = 5.0


class ChangeError(Exception):
    pass


def bare(name):
    return name.replace("\\", "")


# ==============================================================
# Inputs
# ==============================================================

def read_def(path, with_nets=True):
    units, components, nets = None, {}, {}
    section, statement = None, []
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = components
                elif line.startswith("NETS ") and with_nets:
                    section = nets
                continue
            if line.startswith("END "):
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            words = " ".join(statement).replace("(", " ( ").replace(")", " ) ").split()
            statement = []
            if words[0] != "-":
                raise ChangeError(f"{path}: unparsed statement '{' '.join(words[:6])}'")
            if section is components:
                if FILL.match(words[2]):
                    continue
                if "(" not in words:
                    raise ChangeError(f"{path}: {words[1]} is not placed")
                at = words.index("(")
                components[bare(words[1])] = (words[2], int(words[at + 1]), int(words[at + 2]))
            else:
                pins, at = [], 2
                while at + 3 < len(words) and words[at] == "(":
                    pins.append((bare(words[at + 1]), words[at + 2]))
                    at += 4
                nets[bare(words[1])] = pins
    if units is None or not components or (with_nets and not nets):
        raise ChangeError(f"{path}: no units, components or nets")
    return units, components, nets


def read_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    if not outputs:
        raise ChangeError("the LEF files give no output pins")
    return outputs


def tcl_words(text):
    words, word, depth, braced = [], "", 0, False
    for char in text:
        if depth == 0 and char.isspace():
            if word or braced:
                words.append(word)
            word, braced = "", False
            continue
        if char == "{":
            depth += 1
            if depth == 1:
                braced = True
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                continue
        word += char
    if depth:
        raise ChangeError(f"unbalanced braces in '{text[:60]}'")
    if word or braced:
        words.append(word)
    return words


def read_patch(path):
    patch = {"cells": [], "flops": [], "rewires": []}
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("#") or line.startswith("set "):
                continue
            match = re.match(r"lappend eco_(cells|flops|rewires) \[list (.*)\]$", line)
            if match is None:
                raise ChangeError(f"{path}: unparsed line '{line[:60]}'")
            words = tcl_words(match.group(2))
            if match.group(1) == "cells":
                pins = tcl_words(words[2])
                refs = [(pins[at], tcl_words(pins[at + 1])) for at in range(0, len(pins), 2)]
                patch["cells"].append((words[0], words[1], refs))
            elif match.group(1) == "flops":
                patch["flops"].append((words[0], words[1], [("D", tcl_words(words[2])), ("QN", tcl_words(words[3]))]))
            else:
                patch["rewires"].append((tcl_words(words[0]), tcl_words(words[1])))
    if not patch["cells"] or not patch["rewires"]:
        raise ChangeError(f"{path}: no cells or rewires")
    return patch


def read_record(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"(cells moved|cells removed)\s+(\d+)$", line.strip())
            if match:
                figures[match.group(1)] = int(match.group(2))
    if len(figures) != 2:
        raise ChangeError(f"{path}: no 'cells moved' and 'cells removed' lines")
    return figures


# ==============================================================
# Dead logic of the rewired ends
# ==============================================================

# The stage's own steps again on the base netlist: the copied cells are
# connected, the changed ends rewired, and every gate left without a
# load is removed in turn. Spares stay, as they are dont_touch.
def replay_dead(components, nets, patch, outputs):
    master = {name: cell[0] for name, cell in components.items()}
    net_pins = {net: set(pins) for net, pins in nets.items()}
    inst_pins = defaultdict(dict)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst != "PIN":
                inst_pins[inst][pin] = net

    def is_output(inst, pin):
        return inst != "PIN" and pin in outputs[master[inst]]

    def resolve(ref):
        kind, name = ref[0], bare(ref[1])
        if kind == "new":
            return "new:" + name
        if kind == "net" and name in net_pins:
            return name
        if kind == "pin" and ref[2] in inst_pins.get(name, {}):
            return inst_pins[name][ref[2]]
        if kind == "port":
            for net, pins in net_pins.items():
                if ("PIN", name) in pins:
                    return net
        raise ChangeError(f"patch reference {ref} is not in the base")

    def connect(inst, pin, net):
        old = inst_pins[inst].get(pin) if inst != "PIN" else resolve(["port", pin])
        if old is not None:
            net_pins[old].discard((inst, pin))
        if inst != "PIN":
            inst_pins[inst][pin] = net
        net_pins.setdefault(net, set()).add((inst, pin))
        return old

    for name, cell_master, refs in patch["cells"] + patch["flops"]:
        master[bare(name)] = cell_master
        for pin, ref in refs:
            connect(bare(name), pin, resolve(ref))
    dead_nets = []
    for target, ref in patch["rewires"]:
        net = resolve(ref)
        inst, pin = ("PIN", target[1]) if target[0] == "port" else (bare(target[1]), target[2])
        if inst != "PIN" and inst_pins[inst].get(pin) == net:
            continue
        dead_nets.append(connect(inst, pin, net))

    def loaded(net):
        return any(not is_output(inst, pin) for inst, pin in net_pins.get(net, ()))

    removed, queue = set(), list(dead_nets)
    while queue:
        net = queue.pop()
        if net is None or loaded(net):
            continue
        drivers = [inst for inst, pin in net_pins.get(net, ()) if is_output(inst, pin)]
        if not drivers or drivers[0] in removed:
            continue
        driver = drivers[0]
        if KEPT.match(master[driver]) or SPARE.match(driver):
            continue
        pins = inst_pins[driver]
        if any(loaded(net) for pin, net in pins.items() if is_output(driver, pin)):
            continue
        removed.add(driver)
        for pin, other in pins.items():
            net_pins[other].discard((driver, pin))
            if not is_output(driver, pin):
                queue.append(other)
    return removed


# ==============================================================
# Classification
# ==============================================================

def classify(args):
    units, base, base_nets = read_def(args.base)
    _, eco, _ = read_def(args.eco, with_nets=False)
    patch = read_patch(args.patch)
    outputs = read_outputs(args.lef)
    record = read_record(args.record)
    with open(args.exceptions, "rb") as stream:
        exceptions = {bare(name) for name in tomllib.load(stream)["frozen"]["except"]}

    new_registers = {bare(name) for name, _, _ in patch["flops"]}
    gone = {name for name in base if name not in eco}
    renamed = {}
    for name in sorted(gone):
        if not (SPARE.match(name) and SEQUENTIAL.match(base[name][0])):
            continue
        master, x, y = base[name]
        near = [register for register in new_registers if register in eco and eco[register][0] == master
                and max(abs(eco[register][1] - x), abs(eco[register][2] - y)) <= RENAME_REACH_UM * units]
        if len(near) != 1 or near[0] in renamed.values():
            raise ChangeError(f"spare flop {name} is gone and no single new register took its place")
        renamed[name] = near[0]
    gone -= set(renamed)

    kept = [name for name in base if name in eco]
    resized = {name for name in kept if base[name][0] != eco[name][0]}
    moved = {name for name in kept if base[name][1:] != eco[name][1:]}
    renamed_moved = {name for name, register in renamed.items() if base[name][1:] != eco[register][1:]}

    changed_rows = defaultdict(list)
    for name, (master, x, y) in eco.items():
        if name not in base or name in resized:
            changed_rows[y].append(x)
    for row in changed_rows.values():
        row.sort()

    def beside(name):
        _, x, y = eco[name]
        row = changed_rows.get(y, [])
        at = bisect.bisect_left(row, x)
        return any(abs(other - x) <= BESIDE_UM * units for other in row[max(0, at - 1):at + 1])

    shifted = moved - resized
    dead = replay_dead(base, base_nets, patch, outputs)
    if dead - gone:
        raise ChangeError(f"{len(dead - gone)} dead gates of the replay are still in the ECO database")
    taken_out = gone - dead

    rows = [
        ("Moved", "resized by a repair, and moved", len(moved & resized)),
        ("Moved", f"same cell, shifted beside new or resized cells (within {BESIDE_UM:g} um in its row)",
         len({name for name in shifted if beside(name)})),
        ("Moved", "same cell, shifted farther from any change", len({name for name in shifted if not beside(name)})),
        ("Moved", "spare flop renamed to a new register, moved by legalization", len(renamed_moved)),
        ("Removed", "dead gate of a rewired end", len(dead)),
        ("Removed", "buffer or inverter taken out by a repair",
         len({name for name in taken_out if BUFFER.match(base[name][0])})),
        ("Removed", "other cell taken out by a repair",
         len({name for name in taken_out if not BUFFER.match(base[name][0])})),
        ("Renamed", "spare flop renamed to a new register, in place", len(renamed) - len(renamed_moved)),
    ]
    total_moved = len(moved) + len(renamed_moved)
    total_removed = len(gone)
    changed = moved | gone | set(renamed)
    return rows, len(resized - moved), total_moved, total_removed, changed, record, exceptions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--except", dest="exceptions", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    rows, resized_in_place, moved, removed, changed, record, exceptions = classify(args)
    width = max(len(cause) for _, cause, _ in rows)
    rule = f"{'=' * 7}  {'=' * width}  {'=' * 5}"
    print(rule)
    print(f"{'Change':<7}  {'Cause':<{width}}  {'Cells':>5}")
    print(rule)
    for change, cause, count in rows:
        if count or not cause.startswith("other"):
            print(f"{change:<7}  {cause:<{width}}  {count:>5,}")
    print(rule)
    print(f"moved {moved:,}, removed {removed:,}, frozen exceptions {len(changed):,}; "
          f"resized in place {resized_in_place:,}")

    failures = []
    if moved != record["cells moved"] or removed != record["cells removed"]:
        failures.append(f"the run record gives {record['cells moved']} moved and {record['cells removed']} removed")
    if changed != exceptions:
        failures.append(f"the frozen exceptions differ in {len(changed ^ exceptions)} names")
    for failure in failures:
        print(f"eco_changes: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ChangeError, OSError, KeyError) as error:
        print(f"eco_changes: FAIL {error}")
        sys.exit(1)

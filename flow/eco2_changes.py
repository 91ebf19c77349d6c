#!/usr/bin/env python3
# ==============================================================
# eco2_changes.py
# What a metal-only ECO changed, read from the two DEFs
# ==============================================================
"""Usage: eco2_changes.py --before DEF --after DEF --record RPT --out RPT

Compares the DEF of the parity database with that of the prefetch ECO:
every component (fill and taps included), every net's connections and
routing, and the supply nets. It lists cells added, removed, moved and
given another master, the nets whose connections or wires changed, and
the routing layers of each changed net before and after. It then holds
the result against the ECO stage's record (the list under "nets routed
again:") and exits 1 if a cell changed, if the supply nets changed, or
if the changed nets are not exactly the record's. A line that it cannot
parse stops it with exit 2.
"""

import argparse
import re
import sys
from collections import Counter


class DefError(Exception):
    pass


def bare(name):
    return name.replace("\\", "")


def read_def(path):
    """Components as name -> (master, x, y, orient, status); nets as
    name -> (sorted connections, routing words); the SPECIALNETS text."""
    components, nets, special = {}, {}, []
    section, statement = None, []
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                elif line.startswith("SPECIALNETS "):
                    section = "special"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "special":
                special.append(line)
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            words = " ".join(statement).replace("(", " ( ").replace(")", " ) ").split()
            statement = []
            if not words or words[0] != "-":
                raise DefError(f"{path}: unparsed statement '{' '.join(words[:6])}'")
            if section == "components":
                if "+" not in words or "(" not in words:
                    raise DefError(f"{path}: component {words[1]} has no place")
                at = words.index("(")
                status = words[at - 1]
                orient = words[at + 4] if at + 4 < len(words) else ""
                components[bare(words[1])] = (words[2], int(words[at + 1]), int(words[at + 2]), orient, status)
            else:
                name, at, pins = bare(words[1]), 2, []
                while at + 3 < len(words) and words[at] == "(":
                    if words[at + 3] != ")":
                        raise DefError(f"{path}: net {name}: unparsed connection")
                    pins.append((bare(words[at + 1]), words[at + 2]))
                    at += 4
                nets[name] = (tuple(sorted(pins)), tuple(words[at:]))
    if statement:
        raise DefError(f"{path}: statement without its end")
    if not components or not nets or not special:
        raise DefError(f"{path}: no components, nets or supply nets")
    return components, nets, special


def layers(routing):
    """Routing layers named in a net's routing words."""
    found = set()
    for at, word in enumerate(routing):
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and at + 1 < len(routing):
            layer = routing[at + 1]
            if not re.match(r"^M\d+$", layer):
                raise DefError(f"unparsed layer '{layer}' after {word}")
            found.add(layer)
    return found


def layer_key(layer):
    return int(layer[1:])


def read_record(path):
    listed, inside = [], False
    with open(path) as stream:
        for line in stream:
            if line.startswith("nets routed again:"):
                inside = True
                continue
            if inside:
                if line.startswith("  "):
                    listed.append(bare(line.strip()))
                else:
                    break
    if not listed:
        raise DefError(f"{path}: no list of nets routed again")
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        before_cells, before_nets, before_special = read_def(args.before)
        after_cells, after_nets, after_special = read_def(args.after)
        listed = read_record(args.record)
    except (OSError, DefError, ValueError, IndexError) as error:
        print(f"eco2-changes: cannot read the inputs: {error}")
        return 2

    added = sorted(set(after_cells) - set(before_cells))
    removed = sorted(set(before_cells) - set(after_cells))
    moved = sorted(name for name in set(before_cells) & set(after_cells)
                   if before_cells[name][1:] != after_cells[name][1:])
    remastered = sorted(name for name in set(before_cells) & set(after_cells)
                        if before_cells[name][0] != after_cells[name][0])

    new_nets = sorted(set(after_nets) - set(before_nets))
    gone_nets = sorted(set(before_nets) - set(after_nets))
    common = set(before_nets) & set(after_nets)
    connected = sorted(name for name in common if before_nets[name][0] != after_nets[name][0])
    rewired = sorted(name for name in common if before_nets[name][1] != after_nets[name][1])
    changed = sorted(set(new_nets) | set(connected) | set(rewired))

    lines = [f"eco2-changes: {args.after} against {args.before}",
             f"components before / after              {len(before_cells)} / {len(after_cells)}",
             f"cells added                            {len(added)}",
             f"cells removed                          {len(removed)}",
             f"cells moved or turned                  {len(moved)}",
             f"cells with another master              {len(remastered)}",
             f"supply nets                            {'unchanged' if before_special == after_special else 'CHANGED'}",
             f"nets added                             {len(new_nets)}",
             f"nets removed                           {len(gone_nets)}",
             f"nets with other connections            {len(connected)}",
             f"nets with other wires                  {len(rewired)}",
             f"nets changed in all                    {len(changed)}",
             "layers of the changed nets (before -> after):"]
    touched = Counter()
    try:
        for name in changed:
            old = layers(before_nets[name][1]) if name in before_nets else set()
            new = layers(after_nets[name][1])
            touched.update(new | old)
            old_text = " ".join(sorted(old, key=layer_key)) or "-"
            new_text = " ".join(sorted(new, key=layer_key)) or "-"
            how = "new" if name in new_nets else ("connections, wires" if name in connected else "wires")
            lines.append(f"  {name:<28} {old_text:<18} -> {new_text:<18} {how}")
    except DefError as error:
        print(f"eco2-changes: {error}")
        return 2
    lines.append("changed nets by layer: " + ", ".join(
        f"{layer} {touched[layer]}" for layer in sorted(touched, key=layer_key)))
    for title, names in (("added", added), ("removed", removed), ("moved", moved), ("remastered", remastered),
                         ("removed nets", gone_nets)):
        for name in names[:20]:
            lines.append(f"  {title}: {name}")

    problems = []
    if added or removed or moved or remastered:
        problems.append("cells changed")
    if before_special != after_special:
        problems.append("supply nets changed")
    if gone_nets:
        problems.append("nets removed")
    if set(changed) != set(listed):
        problems.append(f"changed nets differ from the record: not listed {sorted(set(changed) - set(listed))[:10]}, "
                        f"listed but unchanged {sorted(set(listed) - set(changed))[:10]}")
    lines.append(f"record lists {len(listed)} nets routed again")
    lines.append("eco2-changes: " + ("FAIL: " + "; ".join(problems) if problems else
                                     "PASS: no cell or supply changed, and the changed nets are the record's"))
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================
# change_gate.py
# Copy a netlist with one gate of another function
# ==============================================================
"""Usage: change_gate.py IN.v OUT.v FROM_CELL TO_CELL [NTH | INSTANCE | drives:NET]

The NTH instance (from 1) of FROM_CELL, the one named or the one whose
output pin Y drives NET becomes TO_CELL, which must have the same pins.
A * in FROM_CELL matches any text, which then takes the place of the * in
TO_CELL (INVx1_* to BUFx2_* keeps the threshold voltage). The copy is a
bad input for the equivalence check.
"""
import re
import sys


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    source, target, from_cell, to_cell = sys.argv[1:5]
    choice = sys.argv[5] if len(sys.argv) == 6 else "1"
    with open(source) as handle:
        text = handle.read()

    # Instances of the cell
    cell = re.escape(from_cell).replace(r"\*", r"(?P<wild>\S*?)", 1)
    instances = list(re.finditer(r"^(?P<indent>\s*)(?P<cell>" + cell + r")(?P<space>\s+)(?P<name>\S+)",
                                 text, re.M))
    if choice.isdigit():
        if not 1 <= int(choice) <= len(instances):
            sys.exit(f"change_gate: {source} has {len(instances)} instances of {from_cell}, not {choice}")
        chosen = instances[int(choice) - 1]
    elif choice.startswith("drives:"):
        net = choice.split(":", 1)[1]
        driver = re.compile(r"[^;]*?\.Y\(\s*" + re.escape(net) + r"\s*\)", re.S)
        named = [instance for instance in instances if driver.match(text, instance.end())]
        if not named:
            sys.exit(f"change_gate: no {from_cell} in {source} drives {net}")
        chosen = named[0]
    else:
        named = [instance for instance in instances if instance.group("name") == choice]
        if not named:
            sys.exit(f"change_gate: {source} has no {from_cell} named {choice}")
        chosen = named[0]

    # Swap
    new_cell = to_cell.replace("*", chosen.group("wild"), 1) if "*" in from_cell else to_cell
    text = (text[:chosen.start("cell")] + new_cell + text[chosen.end("cell"):])

    with open(target, "w") as handle:
        handle.write(text)
    print(f"change_gate: {chosen.group('name')} {chosen.group('cell')} -> {new_cell} in {target}")


if __name__ == "__main__":
    main()

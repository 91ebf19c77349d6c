#!/usr/bin/env python3
# ==============================================================
# remove_ports.py
# Copy a flat netlist without the named output ports
# ==============================================================
"""Usage: remove_ports.py IN.v OUT.v MODULE PORT [PORT ...]

The ports leave the module's port list and their output declarations
become wires, so the logic that drove them stays and is left unread.
"""
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    source, target, module, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    with open(source) as handle:
        text = handle.read()

    # Module header
    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"remove_ports: module {module} not found in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"remove_ports: {module} has no port {' '.join(sorted(missing))}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # Output declarations of the module
    body_start = header.start(1) + len(", ".join(kept))
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body)
        if count != 1:
            sys.exit(f"remove_ports: expected one output declaration of {port}, found {count}")
    text = text[:body_start] + body + text[body_end:]

    with open(target, "w") as handle:
        handle.write(text)
    print(f"remove_ports: {module} without {' '.join(sorted(ports))} -> {target}")


if __name__ == "__main__":
    main()

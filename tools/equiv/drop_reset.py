#!/usr/bin/env python3
# ==============================================================
# drop_reset.py
# Copy an RTL file with one register's reset removed
# ==============================================================
"""Usage: drop_reset.py IN.v OUT.v REGISTER

The reset branch that sets REGISTER alone ("if (RESET) begin REGISTER <= V;
end else") is taken out, so the register keeps its power-up value until it
is loaded. The copy is a bad input for the reset check.
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, register = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()

    branch = re.compile(r"^(\s*)if \([^()\n]*(?:\([^()\n]*\)[^()\n]*)*\) begin[ \t]*\n\s*" + re.escape(register)
                        + r"\s*<=\s*[^;]+;\s*\n\s*end else ", re.M)
    matches = list(branch.finditer(text))
    if len(matches) != 1:
        sys.exit(f"drop_reset: expected one reset branch of {register} in {source}, found {len(matches)}")
    text = branch.sub(lambda match: match.group(1), text)

    with open(target, "w") as handle:
        handle.write(text)
    print(f"drop_reset: {register} without its reset -> {target}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================
# drop_ports.py
# Netlist copy without the named output ports
# ==============================================================
"""drop_ports.py NETLIST PORT... : the top module's ports of these names become wires."""

import re
import sys

text = open(sys.argv[1]).read()
for port in sys.argv[2:]:
    text = re.sub(r"\n\s*%s,?(?=\n)" % re.escape(port), "", text, count=1)
    text = re.sub(r"output(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, text, count=1)
text = re.sub(r",(\s*\);)", r"\1", text, count=1)
sys.stdout.write(text)

#!/usr/bin/env python3
# ==============================================================
# route_gate.py
# Routed slack and router violations against the pending list
# ==============================================================
"""Usage: route_gate.py SUMMARY.rpt DRC.rpt PENDING

Fails when the routed layout has negative setup or hold slack, or router
violations, that the pending list does not name. Slack is named by a
sign-off slack row (LEVEL:slack..., LEVEL fru by default) or by the own
row routed_slack whose reason names the level first, which holds a miss
of the router's extraction that sign-off does not see. That row excuses
setup down to the figure that its reason gives ("setup at SS -X ps") and
no hold miss. A report that is missing or lacks a figure, and an own row
without its setup figure, fail too."""

import re
import sys


def figure(text, name):
    found = re.search(rf"^{name}\s+(-?[\d.]+)\s*$", text, re.M)
    if not found:
        sys.exit(f"route-gate: FAIL: '{name}' is missing from the summary")
    return float(found.group(1))


def listed(pending, key):
    return any(line.split()[0].startswith(key) for line in pending if line.strip() and not line.startswith("#"))


def own_row(pending, key, level):
    """The reason of the own row for the level that it names first
    ("LEVEL: ..."), or for fru if it names none; None if there is none."""
    for line in pending:
        words = line.split()
        if not words or line.startswith("#") or words[0] != key:
            continue
        named = re.match(r"^(fru\w*):", words[1]) if len(words) > 1 else None
        if (named.group(1) if named else "fru") == level:
            return " ".join(words[1:])
    return None


def excused_setup(reason):
    found = re.search(r"setup at SS (-[\d.]+) ps", reason)
    if not found:
        sys.exit("route-gate: FAIL: the own row routed_slack gives no figure 'setup at SS -X ps'")
    return float(found.group(1))


summary_path, drc_path, pending_path = sys.argv[1:4]
level = sys.argv[4] if len(sys.argv) > 4 else "fru"
summary = open(summary_path).read()
markers = len(re.findall(r"^\s*violation type", open(drc_path).read(), re.M | re.I))
try:
    pending = open(pending_path).read().splitlines()
except FileNotFoundError:
    pending = []

misses = []
setup = figure(summary, "wns max")
hold = figure(summary, "wns min")
signoff_listed = listed(pending, f"{level}:slack")
reason = own_row(pending, "routed_slack", level)
setup_floor = excused_setup(reason) if reason is not None else 0.0
if setup < 0 and not signoff_listed and setup < setup_floor:
    misses.append(f"setup slack {setup} ps" + (f" (the own row excuses {setup_floor} ps)" if reason else ""))
if hold < 0 and not signoff_listed:
    misses.append(f"hold slack {hold} ps")
if markers and not listed(pending, f"{level}:routing"):
    misses.append(f"{markers} router violations")

print(f"route-gate: {level}: setup {setup} ps, hold {hold} ps, router violations {markers}")
if misses:
    sys.exit("route-gate: FAIL: not in the pending list: " + ", ".join(misses))
print("route-gate: PASS")

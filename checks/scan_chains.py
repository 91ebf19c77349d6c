#!/usr/bin/env python3
# ==============================================================
# scan_chains.py
# Scan chain table and cell models for shift simulation
# ==============================================================
"""Usage: scan_chains.py NETLIST OUTDIR [--chains N] [--base BASENETLIST]
                      [--break CHAIN BADNETLIST]

Writes the chain table (chains.svh), the trace of each chain (trace.txt) and
run-time copies of the kit's cell models (models/) into OUTDIR, and fails
when a traced chain differs from its expected length. The stitching deals
the flops evenly. With --base, NETLIST is an ECO of BASENETLIST: a chain is
then expected to hold its base length plus the ECO's own flops in it. With
--break it writes only BADNETLIST, a copy of NETLIST in which CHAIN skips
its middle flop."""

import argparse
import glob
import os
import re
import sys

KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
KIT_SUFFIX = "_ASAP7_75t_R"
THRESHOLDS = ["L", "SL"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)


# ==============================================================
# Netlist
# ==============================================================

def read_netlist(path):
    text = open(path).read()
    instances = {}
    drivers = {}
    for found in INSTANCE.finditer(text):
        master, name, body = found.group(1), found.group(2).strip(), found.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (master, pins, found.span(3))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    return text, instances, drivers


def is_scan_flop(master):
    return master.startswith("SDFH")


def is_spare(instances, drivers, pins):
    # A spare flop's clock comes from a tie cell, through the buffers
    # that repair puts on a tie net with many loads.
    driver = drivers.get(pins.get("CLK", ""))
    if driver is None:
        return True
    for _ in range(100):
        master = instances[driver[0]][0]
        if master.startswith("TIE"):
            return True
        if not master.startswith("BUF"):
            return False
        driver = drivers.get(instances[driver[0]][1].get("A", ""))
        if driver is None:
            return False
    return False


# Walks from scan_out[chain] back to scan_in[chain] through buffers,
# inverters, the lockup latch and the flops' scan inputs. Returns the
# flops from scan_in to scan_out with the nets on their SI pins.
def trace(chain, instances, drivers):
    net = f"scan_out[{chain}]"
    flops, seen = [], set()
    counts = {"buffers": 0, "inverters": 0, "latches": 0}
    while net != f"scan_in[{chain}]":
        if net in seen:
            return flops[::-1], counts, f"loop at net {net}"
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return flops[::-1], counts, f"net {net} has no driver"
        name, pin = driver
        master, pins, _ = instances[name]
        if master.startswith(("BUF", "HB")):
            counts["buffers"] += 1
            net = pins.get("A", "")
        elif master.startswith("INV"):
            counts["inverters"] += 1
            net = pins.get("A", "")
        elif master.startswith("DLL"):
            counts["latches"] += 1
            net = pins.get("D", "")
        elif is_scan_flop(master) and pin == "QN":
            flops.append((name, pins.get("SI", "")))
            net = pins.get("SI", "")
        else:
            return flops[::-1], counts, f"net {net} is driven by {master} {name}.{pin}"
    return flops[::-1], counts, ""


# ==============================================================
# Cell models
# ==============================================================

# The kit's models carry the RVT names and repeat the same primitives
# in every file, so each threshold gets a renamed copy and the
# primitives are written once.
def write_models(folder):
    os.makedirs(folder, exist_ok=True)
    primitive = re.compile(r"^primitive\s+(\w+).*?^endprimitive\s*$", re.S | re.M)
    primitives = {}
    sources = sorted(glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*.v"))) + [os.path.join(KIT_MODELS, "empty.v")]
    if len(sources) < 6:
        sys.exit(f"scan-chains: FAIL: cell models missing in {KIT_MODELS}")
    for source in sources:
        text = open(source).read()
        for found in primitive.finditer(text):
            primitives.setdefault(found.group(1), found.group(0))
        cells = primitive.sub("", text)
        for threshold in THRESHOLDS:
            renamed = cells.replace(KIT_SUFFIX, f"_ASAP7_75t_{threshold}")
            base = os.path.basename(source)[:-2]
            with open(os.path.join(folder, f"{base}_{threshold}.v"), "w") as out:
                out.write(renamed)
    with open(os.path.join(folder, "primitives.v"), "w") as out:
        out.write("`timescale 1ns/10ps\n\n" + "\n\n".join(primitives.values()) + "\n")


# ==============================================================
# Main
# ==============================================================

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("outdir")
parser.add_argument("--chains", type=int, default=32)
parser.add_argument("--base")
parser.add_argument("--break", dest="broken", nargs=2, metavar=("CHAIN", "BADNETLIST"))
args = parser.parse_args()

if not os.path.isfile(args.netlist):
    sys.exit(f"scan-chains: FAIL: netlist {args.netlist} is missing")
text, instances, drivers = read_netlist(args.netlist)

flops = [name for name, (master, pins, _) in instances.items() if is_scan_flop(master)]
spares = [name for name in flops if is_spare(instances, drivers, instances[name][1])]
scan_flops = set(flops) - set(spares)
if not scan_flops:
    sys.exit(f"scan-chains: FAIL: no scan flop in {args.netlist}")

# the stitching deals the remainder to the first chains
short, long_chains = divmod(len(scan_flops), args.chains)
expected = [short + (chain < long_chains) for chain in range(args.chains)]
shape = f"{args.chains} chains of {short} or {short + 1}"

# An ECO adds its flops where they stand, so each chain is held to its
# base length, which must itself be a clean trace, plus the new flops
# traced in it.
if args.base:
    if not os.path.isfile(args.base):
        sys.exit(f"scan-chains: FAIL: base netlist {args.base} is missing")
    _, base_instances, base_drivers = read_netlist(args.base)
    expected = []
    for chain in range(args.chains):
        base_members, _, problem = trace(chain, base_instances, base_drivers)
        if problem:
            sys.exit(f"scan-chains: FAIL: base chain {chain}: {problem}")
        members, _, _ = trace(chain, instances, drivers)
        added = sum(1 for name, _ in members if name not in base_instances)
        expected.append(len(base_members) + added)
    shape = f"{args.chains} chains of {min(expected)} to {max(expected)}, base lengths plus the ECO's flops"

if args.broken:
    chain, bad_path = int(args.broken[0]), args.broken[1]
    members, _, problem = trace(chain, instances, drivers)
    if problem or len(members) < 3:
        sys.exit(f"scan-chains: FAIL: chain {chain} cannot be broken ({problem or 'too short'})")
    middle = len(members) // 2
    skipped, skipped_input = members[middle]
    victim = members[middle + 1][0]
    start, end = instances[victim][2]
    body = re.sub(r"\.SI\(\s*.*?\s*\)(?=\s*[,)]|\s*$)", f".SI({skipped_input} )", text[start:end], count=1, flags=re.S)
    os.makedirs(os.path.dirname(os.path.abspath(bad_path)), exist_ok=True)
    with open(bad_path, "w") as out:
        out.write(text[:start] + body + text[end:])
    print(f"scan-chains: chain {chain}: {victim} takes SI from {skipped_input}, so {skipped} "
          f"(flop {middle + 1} of {len(members)}) is left out")
    sys.exit(0)

os.makedirs(args.outdir, exist_ok=True)
write_models(os.path.join(args.outdir, "models"))

# chain table for the testbench
with open(os.path.join(args.outdir, "chains.svh"), "w") as out:
    out.write(f"// Written by checks/scan_chains.py from {args.netlist}\n")
    out.write(f"localparam int CHAINS = {args.chains};\n")
    out.write(f"localparam int SCAN_FLOPS = {len(scan_flops)};\n")
    out.write(f"localparam int EXPECTED_LENGTH [CHAINS] = '{{{', '.join(map(str, expected))}}};\n")

# trace of each chain
problems = 0
owner = {}
lines = [f"{len(scan_flops)} scan flops, {len(spares)} spare flops outside the chains, "
         f"{shape}", "",
         f"{'chain':>5}  {'expected':>8}  {'traced':>6}  {'buffers':>7}  {'inverters':>9}  {'latches':>7}  result"]
for chain in range(args.chains):
    members, counts, problem = trace(chain, instances, drivers)
    for name, _ in members:
        if name in owner:
            problem = problem or f"{name} is also in chain {owner[name]}"
        owner[name] = chain
    if not problem and len(members) != expected[chain]:
        problem = f"traced length {len(members)} differs from {expected[chain]}"
    if not problem and counts["inverters"] % 2:
        problem = f"{counts['inverters']} inverters on the scan path"
    problems += bool(problem)
    lines.append(f"{chain:>5}  {expected[chain]:>8}  {len(members):>6}  {counts['buffers']:>7}  "
                 f"{counts['inverters']:>9}  {counts['latches']:>7}  {problem or 'ok'}")
missing = scan_flops - set(owner)
if missing:
    problems += 1
    lines.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
lines.append("")
lines.append("TRACE PASS" if problems == 0 else f"TRACE FAIL: {problems} problems")

with open(os.path.join(args.outdir, "trace.txt"), "w") as out:
    out.write("\n".join(lines) + "\n")
print(lines[0])
print("\n".join(line for line in lines[3:] if line and not line.endswith("  ok")))
sys.exit(1 if problems else 0)

#!/usr/bin/env python3
# ==============================================================
# floorplan_check.py
# Placed layout against the floorplan and scan targets
# ==============================================================
"""Usage: floorplan_check.py SETUP.tcl FLOORPLAN.def PLACED.def [--chains [--base BASE.def]]

With --base, PLACED.def is an ECO of BASE.def: the base chains must be
balanced, and each chain of the ECO must hold its base flops plus the
ECO's own."""

import os
import re
import sys

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef", "fakeram_256x128.lef", "fakeram7_256x32.lef"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

failures = []


def check(condition, text):
    print(("pass  " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)


# --------------------------------------------------------------
# Inputs
# --------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2).strip("{}\"")
    return settings


def read_sizes():
    sizes = {}
    name = None
    for lef in LEFS:
        for line in open(os.path.join(LEF_DIR, lef)):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "wire_layers": set()}
    section = None
    item = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
            design["die"] = numbers[:4]
        elif words[0] == "ROW":
            design["rows"].append((float(words[3]), float(words[4])))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            item.extend(words)
            if words[-1] == ";":
                parse_item(design, section, item)
                item = []
    return design


def parse_item(design, section, words):
    if words[0] != "-":
        return
    if section == "COMPONENTS":
        name, master = words[1], words[2]
        place = None
        if "PLACED" in words or "FIXED" in words:
            at = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
            place = (float(words[at + 2]), float(words[at + 3]), words[at + 5], words[at])
        design["components"][name] = (master, place)
    elif section == "PINS":
        name = words[1]
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        place = None
        for key in ("FIXED", "PLACED"):
            if key in words:
                at = words.index(key)
                place = (float(words[at + 2]), float(words[at + 3]))
        design["pins"][name] = (layer, place)
    elif section == "NETS":
        name = words[1]
        pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        design["nets"][name] = pins
        for keyword in ("ROUTED", "NEW"):
            for at, word in enumerate(words):
                if word == keyword and at + 1 < len(words):
                    design["wire_layers"].add(words[at + 1])


# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------

def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    settings = read_settings(argv[1])
    sizes = read_sizes()
    start = read_def(argv[2])
    placed = read_def(argv[3])
    dbu = placed["dbu"]

    # outline and starting utilization
    x0, y0, x1, y1 = [v / dbu for v in placed["die"]]
    width, height = x1 - x0, y1 - y0
    ratio_w, ratio_h = [float(v) for v in settings["aspect"].split()]
    check(abs(width * ratio_h - height * ratio_w) < 0.01,
          f"outline {width:.3f} x {height:.3f} um is {ratio_w:.0f}:{ratio_h:.0f}")
    margin = float(settings["core_margin"])
    core = (width - 2 * margin) * (height - 2 * margin)
    area = sum(sizes[master][0] * sizes[master][1]
               for master, _ in start["components"].values()
               if not master.startswith("TAPCELL"))
    target = float(settings["utilization"])
    check(abs(area / core - target) <= 0.01,
          f"starting utilization {100 * area / core:.1f}% against {100 * target:.0f}%")
    placed_area = sum(sizes[master][0] * sizes[master][1] for master, _ in placed["components"].values()
                      if not master.startswith(("FILLER", "DECAP")))
    print(f"info  placed utilization {100 * placed_area / core:.1f}% with taps and repairs")

    # macros: fixed, inside the core, R0 or MY, no overlap, halo kept
    macros = {name: (master, place) for name, (master, place) in placed["components"].items()
              if master.startswith("fakeram")}
    check(len(macros) == 40, f"{len(macros)} macros placed, 40 expected")
    boxes = []
    for name, (master, place) in sorted(macros.items()):
        w, h = sizes[master]
        if place is None:
            check(False, f"macro {name} is placed")
            continue
        x, y, orient, status = place[0] / dbu, place[1] / dbu, place[2], place[3]
        check(orient in ("N", "FN") and status == "FIXED",
              f"macro {name} FIXED in R0 or MY ({status} {orient})")
        check(margin - 1e-6 <= x and x + w <= width - margin + 1e-6 and
              margin - 1e-6 <= y and y + h <= height - margin + 1e-6, f"macro {name} inside the core")
        boxes.append((x, y, x + w, y + h, name))
    overlaps = [(a[4], b[4]) for i, a in enumerate(boxes) for b in boxes[i + 1:]
                if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6]
    check(not overlaps, f"no macros overlap ({len(overlaps)} pairs)")
    halo_x, halo_y = [float(v) for v in settings["macro_halo"].split()]
    intruders = 0
    for name, (master, place) in placed["components"].items():
        if master.startswith("fakeram") or place is None:
            continue
        w, h = sizes[master]
        x, y = place[0] / dbu, place[1] / dbu
        for bx0, by0, bx1, by1, _ in boxes:
            if x < bx1 + halo_x - 1e-6 and bx0 - halo_x < x + w - 1e-6 and \
               y < by1 + halo_y - 1e-6 and by0 - halo_y < y + h - 1e-6:
                intruders += 1
                break
    check(intruders == 0, f"no cell inside a macro's keep-out of {halo_x} x {halo_y} um ({intruders})")

    # pin sides
    sides = {"left": r"^in_", "right": r"^(eg_|msg_)", "bottom": r"^tel_s_in",
             "top": r"^(tel_n_out|axi_|irq$|clk|rst_|scan_)"}
    for side, pattern in sides.items():
        wrong = []
        for name, (layer, place) in placed["pins"].items():
            if not re.match(pattern, name) or place is None:
                continue
            px, py = place[0] / dbu, place[1] / dbu
            at = {"left": px <= x0 / 1 + 0.5, "right": px >= width - 0.5,
                  "bottom": py <= 0.5, "top": py >= height - 0.5}[side]
            if not at:
                wrong.append(name)
        check(not wrong, f"pins matching {pattern} on the {side} edge ({len(wrong)} elsewhere)")
    unplaced = [name for name, (_, place) in placed["pins"].items() if place is None]
    check(not unplaced, f"every pin placed ({len(unplaced)} not)")

    # telemetry: same x for bit i on both edges, in bit order, centred over the array
    bits = int(settings["telemetry_bits"])
    south = [placed["pins"].get(f"tel_s_in[{i}]", (None, None))[1] for i in range(bits)]
    north = [placed["pins"].get(f"tel_n_out[{i}]", (None, None))[1] for i in range(bits)]
    if None in south or None in north:
        check(False, "telemetry pins all placed")
    else:
        check(all(s[0] == n[0] for s, n in zip(south, north)), "tel_s_in[i] and tel_n_out[i] at the same x")
        check(all(a[0] < b[0] for a, b in zip(south, south[1:])), "telemetry pins in bit order from the west")
        array = [b for b in boxes if b[4].startswith("u_retention")]
        centre = (min(b[0] for b in array) + max(b[2] for b in array)) / 2
        span = (south[0][0] + south[-1][0]) / 2 / dbu
        check(abs(span - centre) < 1.0, f"telemetry span centred over the array ({span - centre:+.2f} um)")

    # routing layers: flow settings, pins and wires
    low, high = settings["routing_layers"].split("-")
    check((low, high) == ("M2", "M7"), f"signal routing layers {low} to {high}, M2 to M7 expected")
    pin_layers = {layer for name, (layer, _) in placed["pins"].items() if name not in ("VDD", "VSS")}
    check(all(LAYERS.index(layer) <= LAYERS.index("M7") for layer in pin_layers if layer),
          f"pins on {sorted(l for l in pin_layers if l)}, at most M7")
    above = {layer for layer in placed["wire_layers"] if layer in LAYERS[7:]}
    check(not above, f"no signal wire above M7 ({sorted(above)})")

    # scan chains, once stitched
    if "--chains" in argv:
        base = None
        if "--base" in argv:
            base = read_def(argv[argv.index("--base") + 1])
        check_chains(placed, int(settings["scan_chains"]), base)

    print(f"{len(failures)} failed")
    return 1 if failures else 0


def trace_chains(design, chains):
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    master = {name: master for name, (master, _) in design["components"].items()}
    flops = {name for name, kind in master.items() if kind.startswith("SDFH")}

    # scan inputs reached from a net, through buffers, inverters and lockup latches
    def reached(net):
        found, seen, todo = [], set(), [net]
        while todo:
            net = todo.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for inst, pin in design["nets"].get(net, []):
                kind = master.get(inst, "")
                if inst == "PIN" and pin.startswith("scan_out["):
                    found.append(("PIN", pin))
                elif inst in flops and pin == "SI":
                    found.append((inst, pin))
                elif re.match(r"(BUF|INV|HB)", kind) and pin == "A":
                    todo.append(net_of.get((inst, "Y")))
                elif kind.startswith("DLL") and pin == "D":
                    todo.append(net_of.get((inst, "Q")))
        return found

    seen = set()
    traced = []
    for chain in range(chains):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        members, ends = [], False
        while True:
            following = reached(net)
            if following == [("PIN", f"scan_out[{chain}]")]:
                ends = True
                break
            if len(following) != 1 or following[0][0] == "PIN" or following[0][0] in seen:
                break
            inst = following[0][0]
            seen.add(inst)
            members.append(inst)
            net = net_of.get((inst, "QN"))
        traced.append((members, ends))
    spares = {name for name in flops if name.startswith("spare_")}
    return traced, flops - seen - spares


def check_chains(design, chains, base=None):
    traced, missing = trace_chains(design, chains)
    for chain, (members, ends) in enumerate(traced):
        check(ends, f"chain {chain} runs from scan_in to scan_out ({len(members)} flops)")
    check(not missing, f"every scan flop in a chain but the spares ({len(missing)} left out)")
    lengths = [len(members) for members, _ in traced]
    if base is None:
        check(max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)} differ by one at most")
        return

    # an ECO's flops join the chains where they stand
    base_traced, _ = trace_chains(base, chains)
    base_lengths = [len(members) for members, _ in base_traced]
    check(max(base_lengths) - min(base_lengths) <= 1,
          f"base chain lengths {min(base_lengths)} to {max(base_lengths)} differ by one at most")
    for chain, (members, _) in enumerate(traced):
        added = sum(1 for name in members if name not in base["components"])
        check(len(members) == base_lengths[chain] + added,
              f"chain {chain} holds its {base_lengths[chain]} base flops and {added} of the ECO ({len(members)})")


if __name__ == "__main__":
    sys.exit(main(sys.argv))

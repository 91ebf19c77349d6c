#!/usr/bin/env python3
# ==============================================================
# handoff.py
# Hand-off report excerpts of a routed layout
# ==============================================================
"""Usage: handoff.py reports --final DIR --out DIR --telemetry TSV --signoff RUN [options]
       handoff.py views --final DIR --corner-lib CORNER=LIB ... --constraints MODE=SDC ...
       handoff.py derate --liberty LIB --constraints SDC --arrivals REPORT"""

import argparse
import bisect
import collections
import gzip
import hashlib
import json
import os
import re
import sys
import tomllib

DBU = 1000.0
TELEMETRY_BITS = 320


class ReportError(Exception):
    pass


def um(value):
    return f"{value:.3f}"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 22), b""):
            hasher.update(chunk)
    return hasher.hexdigest()[:12]


def unescape(name):
    return name.replace("\\", "")


# ==============================================================
# DEF
# ==============================================================

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CROSS_NET = re.compile(r"^u_telemetry\.cross_(\d+)$")


def statements(lines):
    """Yields each '- name ... ;' statement of a section as one string."""
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            return
        if stripped.startswith("- ") or text:
            text.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(text)
                text = []


def wire_lengths(statement):
    """Routed length per layer, in um, of a regular net's wiring."""
    lengths = collections.Counter()
    routing = re.split(r"\+\s+ROUTED\s+", statement, maxsplit=1)
    if len(routing) < 2:
        raise ReportError("a telemetry cross net has no routing")
    for part in re.split(r"\s+NEW\s+", routing[1].rstrip(" ;")):
        layer = part.split()[0]
        body = re.sub(r"RECT\s*\([^)]*\)", "", part)
        last = None
        for x_text, y_text in POINT.findall(body):
            x = last[0] if x_text == "*" else int(x_text)
            y = last[1] if y_text == "*" else int(y_text)
            if last is not None:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / DBU
            last = (x, y)
    return lengths


def read_def(path):
    layout = {"components": {}, "pins": {}, "cross": {}, "die": None}
    with open(path) as stream:
        for line in stream:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                layout["die"] = (numbers[2] / DBU, numbers[3] / DBU)
            elif line.startswith("COMPONENTS "):
                for statement in statements(stream):
                    words = statement.split()
                    placed = PLACED.search(statement)
                    if placed is None:
                        raise ReportError(f"component {words[1]} is not placed")
                    layout["components"][unescape(words[1])] = (
                        words[2], int(placed.group(1)) / DBU, int(placed.group(2)) / DBU, placed.group(3))
            elif line.startswith("PINS "):
                for statement in statements(stream):
                    name = statement.split()[1]
                    placed = PLACED.search(statement)
                    shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                        statement)
                    if placed is None or not shapes or placed.group(3) != "N":
                        raise ReportError(f"pin {name} has no placed shape in north orientation")
                    x0, y0 = int(placed.group(1)), int(placed.group(2))
                    layout["pins"][unescape(name)] = [
                        (layer, (x0 + int(a)) / DBU, (y0 + int(b)) / DBU, (x0 + int(c)) / DBU, (y0 + int(d)) / DBU)
                        for layer, a, b, c, d in shapes]
            elif line.startswith("NETS "):
                text = None
                for line in stream:
                    stripped = line.strip()
                    if stripped.startswith("END NETS"):
                        break
                    if stripped.startswith("- "):
                        match = CROSS_NET.match(unescape(stripped.split()[1]))
                        text = [stripped] if match else None
                        bit = int(match.group(1)) if match else None
                    elif text is not None:
                        text.append(stripped)
                    if text is not None and stripped.endswith(";"):
                        layout["cross"][bit] = wire_lengths(" ".join(text))
                        text = None
    if layout["die"] is None:
        raise ReportError(f"{path} has no DIEAREA")
    return layout


# ==============================================================
# LEF
# ==============================================================

def read_lef(path):
    pins, size, name, layer = {}, None, None, None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": None, "use": None, "shapes": []}
            elif name and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif name and words[0] == "USE":
                pins[name]["use"] = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                pins[name]["shapes"].append((layer, *[float(value) for value in words[1:5]]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if size is None or not pins:
        raise ReportError(f"{path} holds no macro with pins")
    return size, pins


# ==============================================================
# Sign-off run
# ==============================================================

def read_facts(path):
    """Slack rows, port directions and port budgets of one timing run."""
    if not os.path.exists(path):
        raise ReportError(f"{path} is missing")
    facts = {"slacks": [], "ports": {}, "budgets": {}, "worst": {}, "periods": {}, "uncertainty": {}}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "slack":
                side, role, at_port, slack, end, start = fields[1:7]
                facts["slacks"].append((side, role, at_port == "1", float(slack) * 1000.0, end, start))
            elif kind == "worst":
                facts["worst"][fields[1]] = float(fields[2]) * 1000.0
            elif kind == "port":
                facts["ports"][fields[1]] = fields[2]
            elif kind == "clock":
                facts["periods"][fields[1]] = float(fields[2]) * 1000.0
            elif kind == "sdc" and fields[1] == "set_clock_uncertainty" and fields[2] == "-setup":
                facts["uncertainty"][fields[4]] = float(fields[3]) * 1000.0
            elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                port = fields[-1]
                if not port.startswith("ports:"):
                    continue
                sides = [side for side in ("max", "min") if f"-{side}" in fields] or ["max", "min"]
                clock = fields[fields.index("-clock") + 1].split(":", 1)[1] if "-clock" in fields else ""
                for side in sides:
                    facts["budgets"][(port[6:], side)] = (float(fields[2]) * 1000.0, clock)
    for side in ("max", "min"):
        rows = [row for row in facts["slacks"] if row[0] == side]
        if side not in facts["worst"] or not rows:
            raise ReportError(f"{path} has no {side} slacks")
        if abs(min(row[3] for row in rows) - facts["worst"][side]) > 0.001:
            raise ReportError(f"{path}: the worst {side} slack differs from its rows")
    return facts


class TimingRun:
    def __init__(self, folder, name, partial_of=None):
        self.folder, self.name, self.partial_of = folder, name, partial_of
        self.partial = partial_of is not None
        self.facts = {}

    def facts_of(self, mode, corner):
        if (mode, corner) not in self.facts:
            self.facts[(mode, corner)] = read_facts(os.path.join(self.folder, "timing", mode, corner, "sta.tsv"))
        return self.facts[(mode, corner)]

    def check(self, name):
        if self.partial:
            return None
        with open(os.path.join(self.folder, "report.json")) as stream:
            return json.load(stream)["checks"].get(name)

    def describe(self):
        if self.partial:
            return f"partial run {self.name} ({self.folder}),\ntaken while sign-off run {self.partial_of} had not ended"
        return f"sign-off run {self.name} ({self.folder})"


def check_same_layout(run_folder, layout_digest):
    copy = os.path.join(run_folder, "layout", "final.def")
    if not os.path.exists(copy):
        raise ReportError(f"{copy} is missing, so the run cannot be tied to the layout")
    if digest(copy) != layout_digest:
        raise ReportError(f"{copy} differs from the layout's DEF")


# ==============================================================
# Pin order
# ==============================================================

EDGES = ("west", "north", "east", "south")


def pin_edge(shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    if x0 <= 0.0005:
        return "west"
    if x1 >= width - 0.0005:
        return "east"
    if y0 <= 0.0005:
        return "south"
    if y1 >= height - 0.0005:
        return "north"
    raise ReportError(f"a pin shape at ({x0}, {y0}) is on no edge")


def pin_order(layout, size, lef_pins):
    signal = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    if set(lef_pins) != set(layout["pins"]):
        missing = sorted(set(lef_pins) ^ set(layout["pins"]))
        raise ReportError(f"LEF and DEF pins differ: {', '.join(missing[:5])}")

    rows = {edge: [] for edge in EDGES}
    for name, pin in signal.items():
        if len(pin["shapes"]) != 1:
            raise ReportError(f"pin {name} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        placed = layout["pins"][name][0]
        if placed[0] != shape[0] or any(abs(a - b) > 0.0005 for a, b in zip(placed[1:], shape[1:])):
            raise ReportError(f"pin {name} stands elsewhere in the LEF than in the DEF")
        edge = pin_edge(shape, size)
        x, y = (shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2
        along = y if edge in ("west", "east") else x
        rows[edge].append((along, name, pin["direction"], shape[0], x, y))

    lines = [f"Die {um(size[0])} x {um(size[1])} um. Positions are pin centres in um from the die's lower-left",
             "corner. West and east pins are listed from south to north, north and south pins from west",
             "to east.", ""]
    lines.append(f"{'Edge':<6}  {'Pins':>5}  Layers")
    for edge in EDGES:
        layers = sorted({row[3] for row in rows[edge]})
        lines.append(f"{edge:<6}  {len(rows[edge]):>5}  {', '.join(layers)}")
    lines.append(f"{'supply':<6}  {len(supply):>5}  "
                 + ", ".join(sorted({shape[0] for pin in supply.values() for shape in pin["shapes"]})))
    lines.append("")

    lines.append("Supply pins, straps across the die:")
    lines.append(f"{'Pin':<6}  {'Layer':<5}  {'Straps':>6}  {'Width':>6}  {'First x':>8}  {'Last x':>8}  {'Pitch':>6}")
    for name in sorted(supply):
        shapes = sorted(supply[name]["shapes"], key=lambda shape: shape[1])
        centres = [(shape[1] + shape[3]) / 2 for shape in shapes]
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        lines.append(f"{name:<6}  {shapes[0][0]:<5}  {len(shapes):>6}  {shapes[0][3] - shapes[0][1]:>6.3f}  "
                     f"{centres[0]:>8.3f}  {centres[-1]:>8.3f}  {'/'.join(f'{p:.3f}' for p in pitches):>6}")
    lines.append("")

    lines.append(f"{'Edge':<6}  {'#':>4}  {'Pin':<18}  {'Dir':<6}  {'Layer':<5}  {'x':>8}  {'y':>8}")
    for edge in EDGES:
        for index, (_, name, direction, layer, x, y) in enumerate(sorted(rows[edge])):
            lines.append(f"{edge:<6}  {index:>4}  {name:<18}  {direction.lower():<6}  {layer:<5}  {x:>8.3f}  {y:>8.3f}")
    return lines, rows


# ==============================================================
# Telemetry bus
# ==============================================================

def read_segments(path):
    if not os.path.exists(path):
        raise ReportError(f"{path} is missing")
    segments = {}
    with open(path) as stream:
        if stream.readline().split() != ["bit", "segment", "delay_ps", "masters"]:
            raise ReportError(f"{path} has an unknown header")
        for line in stream:
            bit, name, delay, masters = line.rstrip("\n").split("\t")
            segments[(int(bit), name)] = (float(delay), [master for master in masters.split(",") if master])
    for bit in range(TELEMETRY_BITS):
        for name in ("pin_stage1", "stage1_stage2", "stage2_pin"):
            if (bit, name) not in segments:
                raise ReportError(f"{path} has no {name} delay for bit {bit}")
    return segments


def telemetry(layout, segments, facts, run):
    pins = layout["pins"]
    components = layout["components"]
    by_end = {(row[0], row[4]): row for row in facts["slacks"]}
    slack_rows = []
    table = []
    for bit in range(TELEMETRY_BITS):
        south_pin = pins.get(f"tel_s_in[{bit}]")
        north_pin = pins.get(f"tel_n_out[{bit}]")
        stage1 = components.get(f"u_telemetry.south_stage[{bit}]$_DFF_P_")
        stage2 = components.get(f"u_telemetry.north_stage[{bit}]$_DFF_P_")
        driver = components.get(f"u_telemetry.cross_drive_{bit}")
        wire = layout["cross"].get(bit)
        if None in (south_pin, north_pin, stage1, stage2, driver, wire):
            raise ReportError(f"telemetry bit {bit} lacks a pin, a stage flop, its driver or its wire")
        south_x = (south_pin[0][1] + south_pin[0][3]) / 2
        north_x = (north_pin[0][1] + north_pin[0][3]) / 2

        ends = (("pin_stage1", f"u_telemetry.south_stage[{bit}]$_DFF_P_/D", f"tel_s_in[{bit}]"),
                ("stage1_stage2", f"u_telemetry.north_stage[{bit}]$_DFF_P_/D",
                 f"u_telemetry.south_stage[{bit}]$_DFF_P_/QN"),
                ("stage2_pin", f"tel_n_out[{bit}]", f"u_telemetry.north_stage[{bit}]$_DFF_P_/QN"))
        for name, end, start in ends:
            row = by_end.get(("max", end))
            if row is None or row[5] != start:
                raise ReportError(f"{run.name}: no setup row from {start} to {end}")
            slack_rows.append((name, bit, row[3]))

        table.append((bit, south_x, north_x, stage1, driver, stage2, wire,
                      [segments[(bit, name)][0] for name, _, _ in ends]))

    period, uncertainty = facts["periods"].get("clk"), facts["uncertainty"].get("clk")
    budgets = {facts["budgets"].get((f"{bus}[{bit}]", "max"), (None,))[0]
               for bus in ("tel_s_in", "tel_n_out") for bit in range(TELEMETRY_BITS)}
    if period is None or uncertainty is None or len(budgets) != 1 or None in budgets:
        raise ReportError(f"{run.name}: no single clk period, uncertainty and telemetry budget")
    budget = budgets.pop()
    names = (("pin_stage1", "pin to stage one", period - budget - uncertainty),
             ("stage1_stage2", "stage one to two", period - uncertainty),
             ("stage2_pin", "stage two to pin", period - budget - uncertainty))
    lines = ["Delays are the router's timer on the layout's own SS parasitics (fru.ss.spef, mode func,",
             "late derate). A segment starts at the pin or at the launching flop's clock pin, so stage",
             f"delays hold the clock-to-output. The room is the {period:.0f} ps period less {uncertainty:.0f} ps "
             "of setup uncertainty",
             f"and, at the pins, the {budget:.0f} ps budget outside the block, before setup time and skew.",
             "Slacks, mode func at SS, from the", f"{run.describe()}.", ""]
    lines.append(f"{'Segment':<18}  {'Worst delay':>11}  {'Bit':>3}  {'Room':>5}  {'Worst slack':>11}  {'Bit':>3}")
    for index, (name, label, room) in enumerate(names):
        delay, bit = max((row[7][index], row[0]) for row in table)
        slack, slack_bit = min((row[2], row[1]) for row in slack_rows if row[0] == name)
        lines.append(f"{label:<18}  {delay:>8.1f} ps  {bit:>3}  {room:>5.0f}  {slack:>8.1f} ps  {slack_bit:>3}")
    lines.append("")
    for name, label in (("pin_stage1", "Pin to stage one"), ("stage1_stage2", "Stage one to two"),
                        ("stage2_pin", "Stage two to pin")):
        counts = sorted({len(segments[(bit, name)][1]) for bit in range(TELEMETRY_BITS)})
        masters = collections.Counter(master for bit in range(TELEMETRY_BITS) for master in segments[(bit, name)][1])
        span = f"{counts[0]}" if counts[0] == counts[-1] else f"{counts[0]} to {counts[-1]}"
        lines.append(f"{label} passes {span} cells: "
                     + ", ".join(f"{master} x {count}" for master, count in sorted(masters.items())) + ".")

    lengths = [sum(row[6].values()) for row in table]
    offset = max(abs(row[1] - row[2]) for row in table)
    pitches = sorted({round(b[1] - a[1], 3) for a, b in zip(table, table[1:])})
    main_layers = collections.Counter(max(row[6], key=row[6].get) for row in table)
    lines += [f"The cross wires are {min(lengths):.1f} to {max(lengths):.1f} um long, mostly on "
              + " or ".join(f"{layer} ({count} bits)" for layer, count in sorted(main_layers.items())) + ".",
              ("South and north pins of every bit stand at the same x" if offset < 0.0005 else
               f"South and north pins of a bit differ by up to {offset:.3f} um in x")
              + f", {' or '.join(f'{p:.3f}' for p in pitches)} um from the next bit.",
              f"South pins are at y = 0, north pins at y = {um(layout['die'][1])}.", ""]

    lines.append("Positions in um, cells at their lower-left corner. Wire is the cross net's routed length, with")
    lines.append("its lengths on M5 and M7. Delays in ps.")
    lines.append(f"{'Bit':>3}  {'S pin x':>7}  {'N pin x':>7}  {'Stage one':>15}  {'Driver':>15}  {'Stage two':>15}  "
                 f"{'Wire':>5}  {'M5':>5}  {'M7':>5}  {'Pin-1':>5}  {'1-2':>5}  {'2-pin':>5}")
    for bit, south_x, north_x, stage1, driver, stage2, wire, delays in table:
        cells_text = [f"{cell[1]:>7.3f} {cell[2]:>7.3f}" for cell in (stage1, driver, stage2)]
        lines.append(f"{bit:>3}  {south_x:>7.3f}  {north_x:>7.3f}  {cells_text[0]}  {cells_text[1]}  {cells_text[2]}  "
                     f"{sum(wire.values()):>5.1f}  {wire['M5']:>5.1f}  {wire['M7']:>5.1f}  "
                     + "  ".join(f"{delay:>5.1f}" for delay in delays))
    return lines


# ==============================================================
# Timing
# ==============================================================

def port_family(name):
    base = re.sub(r"\[\d+\]$", "", name)
    return base if base.startswith("rst_") else base.split("_")[0]


def port_budgets(facts_setup, facts_hold, mode):
    directions = facts_setup["ports"]
    groups = collections.defaultdict(list)
    for (port, side), (budget, clock) in facts_setup["budgets"].items():
        if side != "max":
            continue
        direction = directions.get(port)
        if direction not in ("input", "output"):
            raise ReportError(f"mode {mode}: port {port} has a budget and no direction")
        groups[(port_family(port), direction, budget, clock)].append(port)

    def worst(facts, side, ports):
        members = set(ports)
        slacks = [row[3] for row in facts["slacks"] if row[0] == side
                  and ((row[2] and row[4] in members) or row[5] in members)]
        seen = {row[4] if row[2] else row[5] for row in facts["slacks"] if row[0] == side
                and ((row[2] and row[4] in members) or row[5] in members)}
        return (min(slacks) if slacks else None), len(seen)

    rows = []
    for (family, direction, budget, clock), ports in sorted(groups.items()):
        setup, setup_seen = worst(facts_setup, "max", ports)
        hold, hold_seen = worst(facts_hold, "min", ports)
        bases = ", ".join(sorted({re.sub(r"\[\d+\]$", "", port) for port in ports}))
        if len(bases) > 24:
            bases = f"{family}_*"
        rows.append((bases, direction, len(ports), budget, clock, setup, setup_seen, hold, hold_seen))
    return rows


def timing(run):
    lines = [f"Source: {run.describe()}.",
             "Slacks in ps, setup at SS and hold at FF, over every path of the mode.", ""]
    lines.append(f"{'Mode':<5}  {'Check':<5}  {'Corner':<6}  {'Slack':>7}  Path")
    missed = []
    for mode in ("func", "shift"):
        for side, check, corner in (("max", "setup", "SS"), ("min", "hold", "FF")):
            facts = run.facts_of(mode, corner)
            row = min((row for row in facts["slacks"] if row[0] == side), key=lambda row: row[3])
            lines.append(f"{mode:<5}  {check:<5}  {corner:<6}  {row[3]:>+7.1f}  {row[5]} to {row[4]}")
            if row[3] < 0:
                missed.append(f"{mode} {check} {corner}")
    lines.append("")

    lines += ["Port budgets are external delays from the mean clock arrival at the block's registers, with",
              "minimum delays of 0 ps. The slacks are the worst of the paths that start or end at the group's",
              "ports, and n counts the ports with such a path. An input's path to an endpoint whose worst",
              "path starts elsewhere is not listed, and it meets whenever that endpoint meets.", ""]
    for mode in ("func", "shift"):
        rows = port_budgets(run.facts_of(mode, "SS"), run.facts_of(mode, "FF"), mode)
        for row in rows:
            if (row[5] is not None and row[5] < 0) or (row[7] is not None and row[7] < 0):
                missed.append(f"{mode} {row[0]} {row[1]}")
        if len({(row[3], row[4]) for row in rows}) == len({row[4] for row in rows}):
            setup = min((row[5], row[0]) for row in rows if row[5] is not None)
            hold = min((row[7], row[0]) for row in rows if row[7] is not None)
            clocks = collections.defaultdict(set)
            for row in rows:
                clocks[row[3]].add(row[4])
            budgets = ", ".join(f"{budget:.0f} ps ({', '.join(sorted(names))})" for budget, names in sorted(clocks.items()))
            lines.append(f"Mode {mode}: every port's budget is {budgets}. Worst port setup slack at SS {setup[0]:+.1f} ps "
                         f"({setup[1]}),")
            lines.append(f"worst port hold slack at FF {hold[0]:+.1f} ps ({hold[1]}).")
            lines.append("")
            continue
        lines.append(f"Mode {mode}:")
        lines.append(f"{'Ports':<24}  {'Dir':<6}  {'Pins':>4}  {'Budget':>6}  {'Clock':<7}  "
                     f"{'Setup SS':>8}  {'n':>3}  {'Hold FF':>8}  {'n':>3}")
        for bases, direction, count, budget, clock, setup, setup_seen, hold, hold_seen in rows:
            setup_text = "-" if setup is None else f"{setup:+.1f}"
            hold_text = "-" if hold is None else f"{hold:+.1f}"
            lines.append(f"{bases:<24}  {direction:<6}  {count:>4}  {budget:>6.0f}  {clock:<7}  "
                         f"{setup_text:>8}  {setup_seen:>3}  {hold_text:>8}  {hold_seen:>3}")
        lines.append("")

    if missed:
        lines.append("Missed: " + "; ".join(missed) + ".")
    else:
        lines.append("Every endpoint meets setup at SS and hold at FF in both modes, so every port budget is met.")
    verdict = run.check("slack")
    if verdict is not None:
        lines.append(f"The sign-off check of slack ends as {verdict['status']}.")
        for item in verdict.get("items", []):
            if item["status"] != "pass":
                lines.append(f"  {item['name']}: {item['status']}, {item['text']}")
    return lines


# ==============================================================
# Static IR drop
# ==============================================================

def read_ir_log(path):
    if not os.path.exists(path):
        raise ReportError(f"{path} is missing")
    text = open(path).read()
    figures = {}
    for key, label in (("supply", "Supply voltage"), ("worst", "Worstcase IR drop"),
                       ("average", "Average IR drop"), ("percent", "Percentage drop"), ("power", "Total power")):
        match = re.search(rf"{label}\s*:\s*(\S+)", text)
        if match is None:
            raise ReportError(f"{path} has no '{label}' line")
        figures[key] = float(match.group(1))
    return figures


def worst_nodes(path, ground, count):
    if not os.path.exists(path):
        raise ReportError(f"{path} is missing")
    worst = {}
    with open(path) as stream:
        if not stream.readline().startswith("Instance,"):
            raise ReportError(f"{path} has an unknown header")
        for line in stream:
            instance, _, layer, x, y, volts = line.rstrip("\n").split(",")
            instance, volts = unescape(instance), float(volts)
            key = volts if ground else -volts
            if instance not in worst or key > worst[instance][0]:
                worst[instance] = (key, layer, float(x), float(y), volts)
    if not worst:
        raise ReportError(f"{path} has no nodes")
    return sorted(worst.items(), key=lambda item: -item[1][0])[:count]


def macro_sizes(paths):
    sizes, master = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    if not sizes:
        raise ReportError("no macro LEF gives the macro sizes")
    return sizes


def macro_boxes(layout, lef_sizes):
    boxes = {}
    for name, (master, x, y, orient) in layout["components"].items():
        if master in lef_sizes:
            width, height = lef_sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height)
    return boxes


def union(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def area_of(x, y, boxes):
    array = union([box for name, box in boxes.items() if name.startswith("u_retention.")])
    west = union([box for name, box in boxes.items() if name.startswith(("u_lookup.", "u_pages."))])
    east = union([box for name, box in boxes.items() if name.startswith(("u_scoreboard.", "u_failover."))])
    for name, box in boxes.items():
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            where = "over the retention array" if name.startswith("u_retention.") else "over a macro column"
            return f"{where}, macro {name}"
    if y < array[1]:
        return "south band"
    if y > array[3]:
        return "north band"
    if array[0] <= x <= array[2]:
        return "pin channel of the retention array"
    if x < west[0]:
        return "west region"
    if x > east[2]:
        return "east region"
    return "beside a macro column"


# The block may use two thirds of the drop limit. The rest is left to the
# chip's grid down to the block's M9 straps, whose drop adds to the block's.
BLOCK_SHARE = 2.0 / 3.0


def analysed_power(run, layout, limits):
    check = run.check("power")
    if check is None:
        raise ReportError("the run has no power check")
    figures = {name: figure["value"] for name, figure in check.get("figures", {}).items()}
    for name in ("power_mw", "macro_power_mw"):
        if name not in figures:
            raise ReportError(f"the power check gives no {name}")
    basis = None
    for item in check.get("items", []):
        match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", item["text"])
        if item["name"] == "total" and match:
            basis = match.groups()
    if basis is None:
        raise ReportError("the power check names no workload, mode and corner")
    stated_each = limits.get("power", {}).get("macro_mw", {})
    stated = sum(stated_each.get(master, 0.0) for master, *_ in layout["components"].values())
    return figures["power_mw"], figures["macro_power_mw"], stated, basis


def ir_drop(run, layout, limits_path, lef_sizes):
    with open(limits_path, "rb") as stream:
        limits = tomllib.load(stream)
    limit = limits["limits"]["ir_drop_pct"]
    boxes = macro_boxes(layout, lef_sizes)
    report = json.load(open(os.path.join(run.folder, "report.json")))
    verdicts = {item["name"]: f"{item['status']}: {item['text']}"
                for item in report["checks"].get("ir", {}).get("items", [])}
    power, macro_power, stated, (workload, mode, corner) = analysed_power(run, layout, limits)

    logs = {rail: read_ir_log(os.path.join(run.folder, "ir", f"{rail}.log")) for rail in ("VDD", "VSS")}
    supply = logs["VDD"]["supply"]
    if supply <= 0:
        raise ReportError("the VDD analysis names no supply voltage")
    if abs(logs["VDD"]["power"] - logs["VSS"]["power"]) > 1e-6:
        raise ReportError("the two rails were analysed at different powers")
    # the analysis prints its power to three digits
    if abs(logs["VDD"]["power"] * 1000 - power) > 0.005 * power:
        raise ReportError("the drop analysis ran at a power other than the power check's")

    limit_mv = limit * supply * 10
    share = limit * BLOCK_SHARE
    lines = [f"Source: {run.describe()}, folders power/ and ir/.",
             "Static analysis with ideal sources at the M9 supply straps, at the power that the power check",
             f"found for the workload {workload} in mode {mode} at corner {corner}.", "",
             f"Supply {supply:.2f} V. Power {power:.1f} mW, {power / supply:.1f} mA per rail. "
             f"The macros draw {macro_power:.1f} mW of it:",
             f"{stated:.1f} mW from the sign-off limits' figure per macro and {macro_power - stated:.1f} mW "
             "from the macros' Liberty.",
             f"Limit {limit}% of the supply per rail, {limit_mv:.2f} mV. The block's share is two thirds, "
             f"{share:.2f}% ({share * supply * 10:.2f} mV).",
             f"The chip's grid down to the block's M9 straps has the rest, {limit - share:.2f}% "
             f"({(limit - share) * supply * 10:.2f} mV).", "",
             f"{'Rail':<4}  {'Drop':>6}  {'Drop':>6}  {'Average':>7}  {'Block share':<22}  Worst node",
             f"{'':<4}  {'mV':>6}  {'%':>6}  {'mV':>7}"]
    details = []
    for rail, ground in (("VDD", False), ("VSS", True)):
        figures = logs[rail]
        nodes = worst_nodes(os.path.join(run.folder, "ir", f"{rail}.voltage.csv"), ground, 5)
        drop = nodes[0][1][4] if ground else supply - nodes[0][1][4]
        if abs(drop - figures["worst"]) > 6e-5:
            raise ReportError(f"{rail}: the worst node's drop differs from the analysis's figure")
        percent = 100.0 * drop / supply
        if abs(percent - figures["percent"]) > 0.006:
            raise ReportError(f"{rail}: the drop in % differs from the analysis's figure")
        margin = share * supply * 10 - drop * 1000
        verdict = f"inside by {margin:.2f} mV" if margin >= 0 else f"outside by {-margin:.2f} mV"
        instance, (_, layer, x, y, _) = nodes[0]
        lines.append(f"{rail:<4}  {drop * 1000:>6.2f}  {percent:>6.2f}  {figures['average'] * 1000:>7.2f}  "
                     f"{verdict:<22}  {instance} {layer} ({x:.3f}, {y:.3f})")
        details.append(f"{rail}: worst at ({x:.3f}, {y:.3f}), {area_of(x, y, boxes)}.")
        details.append(f"  Sign-off item: {verdicts.get('drop/' + rail, 'none')}")
        details.append("  Five worst instances:")
        details += [f"    {(value if ground else supply - value) * 1000:6.2f} mV  {name}"
                    for name, (_, _, _, _, value) in nodes]
    lines.append("")
    lines += details
    return lines


# ==============================================================
# Hand-off views
# ==============================================================

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)

# Clock-to-output is compared at this clock slew and at the
# constraints' output load (set_load 5).
CLOCK_SLEW = 20.0
OUTPUT_LOAD = 5.0


def read_liberty(path):
    """Nested (name, kind, arguments, body) items of a Liberty file."""
    if not os.path.exists(path):
        raise ReportError(f"{path} is missing")
    with open(path) as stream:
        tokens = [token for token in LIBERTY_TOKEN.findall(stream.read())
                  if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def group(outermost=False):
        nonlocal position
        items = []
        while position < len(tokens):
            name = tokens[position]
            position += 1
            if name == "}":
                return items
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                items.append((name, "attribute", tokens[position + 1].strip('"'), None))
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                arguments = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    items.append((name, "group", arguments, group()))
                else:
                    items.append((name, "complex", arguments, None))
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ReportError(f"{path}: cannot parse near '{name} {tokens[position]}'")
        if not outermost:
            raise ReportError(f"{path}: a group is not closed")
        return items

    items = group(outermost=True)
    if len(items) != 1 or items[0][0] != "library":
        raise ReportError(f"{path} holds no single library")
    return items[0]


def numbers(texts):
    return [float(value) for text in texts for value in text.replace("\\", "").split(",") if value.strip()]


def attribute(body, name):
    values = [item[2] for item in body if item[0] == name and item[1] == "attribute"]
    return values[0] if values else None


def table_value(table, template, point):
    """Value of a delay table at the point, linear between its indices."""
    variables = [template.get("variable_1"), template.get("variable_2")]
    axes = [table.get("index_1", template.get("index_1")), table.get("index_2", template.get("index_2"))]
    rows = table["values"]

    def weights(axis, x):
        if axis is None or len(axis) < 2:
            return 0, 0, 0.0
        low = max(0, min(len(axis) - 2, bisect.bisect_right(axis, x) - 1))
        return low, low + 1, (x - axis[low]) / (axis[low + 1] - axis[low])

    coordinates = [point.get(variable, 0.0) for variable in variables]
    if axes[1] is None:
        row = rows[0] if len(rows) == 1 else [values[0] for values in rows]
        low, high, share = weights(axes[0], coordinates[0])
        return row[low] * (1 - share) + row[high] * share
    low, high, share = weights(axes[0], coordinates[0])
    left, right, part = weights(axes[1], coordinates[1])
    near = rows[low][left] * (1 - part) + rows[low][right] * part
    far = rows[high][left] * (1 - part) + rows[high][right] * part
    return near * (1 - share) + far * share


def liberty_model(path, clock_slew=CLOCK_SLEW, load=OUTPUT_LOAD, pin_load=False):
    """Library facts, pins and arcs of a block's timing model, at the
    clock slew and output load given. With pin_load the load is taken
    over each output pin's own capacitance, which the model writes as
    its internal net."""
    name, _, arguments, body = read_liberty(path)
    templates = {}
    for item in body:
        if item[0] == "lu_table_template":
            template = {}
            for key, kind, value, _ in item[3]:
                if kind == "attribute":
                    template[key] = value
                elif kind == "complex":
                    template[key] = numbers(value)
            templates[item[2][0]] = template
    cells = [item for item in body if item[0] == "cell"]
    if len(cells) != 1:
        raise ReportError(f"{path} holds {len(cells)} cells, not one")
    pins = {}

    def collect(items):
        for key, kind, value, group in items:
            if key == "bus" and kind == "group":
                collect(group)
            elif key == "pin" and kind == "group":
                capacitance = float(attribute(group, "capacitance") or 0.0)
                point = {"input_net_transition": clock_slew,
                         "total_output_net_capacitance": load + (capacitance if pin_load else 0.0)}
                arcs = []
                for arc in (item for item in group if item[0] == "timing"):
                    tables = {}
                    for table_name, table_kind, table_arguments, table_body in arc[3]:
                        if table_kind != "group":
                            continue
                        table = {entry[0]: (numbers(entry[2]) if entry[0] != "values" else
                                            [numbers([row]) for row in entry[2]])
                                 for entry in table_body if entry[1] == "complex"}
                        template = templates.get(table_arguments[0], {}) if table_arguments else {}
                        if "values" in table:
                            tables[table_name] = table_value(table, template, point)
                    arcs.append({"type": attribute(arc[3], "timing_type"),
                                 "related": attribute(arc[3], "related_pin"),
                                 "early": attribute(arc[3], "sdf_cond") is not None,
                                 "tables": tables})
                pins[value[0]] = {"direction": attribute(group, "direction"), "capacitance": capacitance,
                                  "arcs": arcs}

    collect(cells[0][3])
    return {"library": arguments[0], "cell": cells[0][2][0], "pins": pins,
            "voltage": attribute(body, "nom_voltage"), "temperature": attribute(body, "nom_temperature")}


def library_conditions(path):
    """Nominal voltage and temperature from a library's header."""
    opener = gzip.open if path.endswith(".gz") else open
    found = {}
    with opener(path, "rt") as stream:
        for line in stream:
            match = re.match(r"\s*nom_(voltage|temperature)\s*:\s*([-\d.]+)", line)
            if match:
                found[match.group(1)] = match.group(2)
            if len(found) == 2 or re.match(r"\s*cell\s*\(", line):
                break
    if len(found) != 2:
        raise ReportError(f"{path} gives no nominal voltage and temperature")
    return found["voltage"], found["temperature"]


def read_netlist_ports(path):
    """Ports of the top module and the nets that some cell reads."""
    if not os.path.exists(path):
        raise ReportError(f"{path} is missing")
    with open(path) as stream:
        text = stream.read()
    ports, connected = {}, set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    for expression in re.findall(r"\.\w+\(\s*([^()]*?)\s*\)", text):
        connected.add(expression.replace(" ", ""))
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
        connected.update((left, right))
    if not ports:
        raise ReportError(f"{path} declares no ports")
    return ports, connected


def spef_facts(path):
    """Design name, ports and net count of a SPEF file."""
    if not os.path.exists(path):
        raise ReportError(f"{path} is missing")
    design, ports, nets, names, section = None, set(), 0, {}, None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                nets += 1
                continue
            if not nets:
                words = line.split()
                if not words:
                    continue
                if words[0] == "*DESIGN":
                    design = words[1].strip('"')
                elif words[0] in ("*NAME_MAP", "*PORTS"):
                    section = words[0]
                elif section == "*NAME_MAP" and len(words) == 2:
                    names[words[0]] = words[1]
                elif section == "*PORTS" and len(words) >= 2:
                    ports.add(names.get(words[0], words[0]).replace("\\", ""))
    return design, ports, nets


SDC_CLOCK = re.compile(r"create_clock\s+.*?-name\s+(\S+)\s+-period\s+([\d.]+)")
SDC_CASE = re.compile(r"^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^}\]]+?)\}?\]", re.M)


def sdc_facts(path):
    if not os.path.exists(path):
        raise ReportError(f"{path} is missing")
    with open(path) as stream:
        text = stream.read()
    clocks = {name: float(period) for name, period in SDC_CLOCK.findall(text)}
    cases = {port.strip(): value for value, port in SDC_CASE.findall(text)}
    delays = collections.defaultdict(set)
    unreferenced = 0
    for line in text.splitlines():
        match = re.match(r"set_(input|output)_delay\s.*-(min|max)\s.*\[get_ports \{(\S+)\}\]\s*$", line)
        if match:
            delays[match.group(3)].add((match.group(1), match.group(2)))
            if "-reference_pin" not in line:
                unreferenced += 1
    return {"text": text, "clocks": clocks, "cases": cases, "delays": delays, "unreferenced": unreferenced}


def check_liberty(model, library, design, ports, connected, clocks, cases, conditions):
    problems = []
    if model["library"] != library or model["cell"] != design:
        problems.append(f"library {model['library']}, cell {model['cell']}, not {library} and {design}")
    if None in (model["voltage"], model["temperature"]) or any(
            abs(float(value) - float(kit)) > 1e-6 for value, kit in zip((model["voltage"], model["temperature"]), conditions)):
        problems.append(f"nominal {model['voltage']} V and {model['temperature']} C, the kit's cells of the corner "
                        f"{conditions[0]} V and {conditions[1]} C")
    if set(model["pins"]) != set(ports):
        odd = sorted(set(model["pins"]) ^ set(ports))
        problems.append(f"pins differ from the netlist's ports: {', '.join(odd[:5])}")
        return problems
    for name, pin in sorted(model["pins"].items()):
        types = {(arc["type"], arc["early"]) for arc in pin["arcs"]}
        if pin["direction"] != ports[name]:
            problems.append(f"{name} is an {pin['direction']}, in the netlist an {ports[name]}")
        elif name in clocks:
            if not {("minimum_period", False), ("max_clock_tree_path", False)} <= types:
                problems.append(f"clock {name} has no period or clock tree arc")
        elif ports[name] == "output":
            if not {("rising_edge", False), ("rising_edge", True)} <= types:
                problems.append(f"output {name} has no early and late clock-to-output arcs")
        elif name in connected and name not in cases:
            if not {("setup_rising", False), ("hold_rising", False)} <= types:
                problems.append(f"input {name} has no setup and hold arcs")
    return problems


def clock_to_output(model, early):
    """Clock-to-output of each output, the larger of rise and fall."""
    found = {}
    for name, pin in model["pins"].items():
        values = [value for arc in pin["arcs"] if arc["type"] == "rising_edge" and arc["early"] == early
                  for key, value in arc["tables"].items() if key in ("cell_rise", "cell_fall")]
        if values:
            found[name] = max(values)
    return found


# --------------------------------------------------------------
# Derates of the timing models
# --------------------------------------------------------------

# The timing-model writer times the setup, hold, period and pulse width
# arcs with the session's derates, but writes the clock-to-output and
# clock tree arcs without them. Those are scaled here, the early ones
# (groups with an sdf_cond, and min_clock_tree_path) by the early
# derate and the others by the late derate. Any other kind of arc stops
# the step, since nothing shows whether the writer derated it.
SCALED_ARCS = {"rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path"}
DERATED_ARCS = {"setup_rising", "hold_rising", "minimum_period", "min_pulse_width"}
DERATE_MARK = "/* Clock-to-output and clock tree arcs scaled by the derates: early {early:g}, late {late:g}. */"
DERATE_MARK_PATTERN = re.compile(r"/\* Clock-to-output and clock tree arcs scaled by the derates: "
                                 r"early ([\d.]+), late ([\d.]+)\. \*/")
TIMING_GROUP = re.compile(r"\btiming\s*\(\s*\)\s*\{")
DELAY_TABLE = re.compile(r"(\bcell_(?:rise|fall)\s*\(\s*\w*\s*\)\s*\{\s*values\s*\()([^)]*)\)")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
ARRIVAL = re.compile(r"\(\S+ [\^v]\) r (-?[\d.]+):(-?[\d.]+) f (-?[\d.]+):(-?[\d.]+)")

# The model's session reads the constraints without a driving cell, so
# its clock ports switch with no slew. An arc may differ from the
# session's arrival by the tables' interpolation between load points:
# up to ARRIVAL_TOLERANCE where the view is the more optimistic (an
# early arc later, a late arc earlier than the session), and up to
# PESSIMISM_TOLERANCE the other way, which only costs the top margin.
SESSION_CLOCK_SLEW = 0.0
ARRIVAL_TOLERANCE = 3.0
PESSIMISM_TOLERANCE = 10.0


def liberty_file(design, mode, corner):
    """The functional model keeps the plain name that the views had
    before the other modes' models."""
    return f"{design}.{corner}.lib" if mode == "func" else f"{design}.{mode}.{corner}.lib"


def liberty_library(design, mode, corner):
    return f"{design}_{corner}" if mode == "func" else f"{design}_{mode}_{corner}"


def design_derates(path):
    """Early and late derates that the constraints set on the whole design."""
    if not os.path.exists(path):
        raise ReportError(f"{path} is missing")
    found = {}
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if not words or words[0] != "set_timing_derate" or any(word.startswith("[") for word in words):
                continue
            if len(words) != 3 or words[1] not in ("-early", "-late"):
                raise ReportError(f"{path}: '{line.strip()}' derates only some delays, "
                                  "so one factor cannot stand for a whole path")
            found[words[1][1:]] = float(words[2])
    if set(found) != {"early", "late"}:
        raise ReportError(f"{path} sets no early and late derate on the whole design")
    return found["early"], found["late"]


def derate_mark(path):
    with open(path) as stream:
        match = DERATE_MARK_PATTERN.search(stream.read(4096))
    return (float(match.group(1)), float(match.group(2))) if match else None


def read_arrivals(path):
    """Early and late arrival of each output by edge, and the clocks'
    latencies, from the model session's report."""
    if not os.path.exists(path):
        raise ReportError(f"{path} is missing")
    outputs, latencies, clock, edge = {}, {}, None, None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not text:
                continue
            if text.startswith("output "):
                name = text.split()[1]
                found = [[float(value) for value in group] for group in ARRIVAL.findall(line)]
                if not found:
                    raise ReportError(f"{path}: no arrival for {name}")
                outputs[name] = {
                    "rise": (min(group[0] for group in found), max(group[1] for group in found)),
                    "fall": (min(group[2] for group in found), max(group[3] for group in found))}
                continue
            match = re.match(r"Clock (\S+)$", text)
            if match:
                clock, edge = match.group(1), None
                continue
            match = re.match(r"(rise|fall) -> (rise|fall)$", text)
            if match:
                edge = match.group(1)
                continue
            match = re.match(r"(-?[\d.]+)\s+(-?[\d.]+)\s+latency$", text)
            if match and clock and edge:
                latencies[(clock, edge)] = (float(match.group(1)), float(match.group(2)))
    if not outputs or not latencies:
        raise ReportError(f"{path} holds no output arrivals or no clock latency")
    return outputs, latencies


def closing_brace(text, opening):
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ReportError("a timing group is not closed")


def scale_arcs(text, path, early, late):
    counts = collections.Counter()
    pieces, position = [], 0
    for match in TIMING_GROUP.finditer(text):
        start = match.start()
        end = closing_brace(text, match.end() - 1)
        body = text[start:end]
        kind = re.search(r"\btiming_type\s*:\s*\"?(\w+)", body)
        kind = kind.group(1) if kind else "combinational"
        if kind in SCALED_ARCS:
            is_early = kind == "min_clock_tree_path" or re.search(r"\bsdf_cond\s*:", body) is not None
            factor = early if is_early else late
            body = DELAY_TABLE.sub(lambda table: table.group(1) + NUMBER.sub(
                lambda number: f"{float(number.group()) * factor:.2f}".rstrip("0").rstrip("."),
                table.group(2)) + ")", body)
            counts[kind] += 1
        elif kind not in DERATED_ARCS:
            raise ReportError(f"{path}: {kind} arcs have no derate rule")
        pieces += [text[position:start], body]
        position = end
    pieces.append(text[position:])
    return "".join(pieces), counts


def compare_arrivals(model, outputs, latencies):
    """Each scaled arc against the session's derated arrival or latency:
    the worst gap and the arcs outside the tolerance."""
    gaps = []
    for name, pin in model["pins"].items():
        tree = {arc["type"]: arc["tables"] for arc in pin["arcs"] if arc["type"].endswith("clock_tree_path")}
        for kind, side in (("min_clock_tree_path", 0), ("max_clock_tree_path", 1)):
            for edge in ("rise", "fall"):
                if kind in tree and f"cell_{edge}" in tree[kind]:
                    if (name, edge) not in latencies:
                        raise ReportError(f"no {edge} latency of clock {name} in the session's report")
                    gaps.append((tree[kind][f"cell_{edge}"] - latencies[(name, edge)][side], f"{name} {kind} {edge}",
                                 side == 0))
        clocked = [arc for arc in pin["arcs"] if arc["type"] in ("rising_edge", "falling_edge")]
        if not clocked:
            continue
        if name not in outputs:
            raise ReportError(f"output {name} has no arrival in the session's report")
        for early, side in ((True, 0), (False, 1)):
            for edge in ("rise", "fall"):
                values = [arc["tables"][f"cell_{edge}"] for arc in clocked
                          if arc["early"] == early and f"cell_{edge}" in arc["tables"]]
                if values:
                    value = min(values) if early else max(values)
                    gaps.append((value - outputs[name][edge][side],
                                 f"{name} {'early' if early else 'late'} {edge}", early))
    if not gaps:
        raise ReportError("no arc to hold to the session's arrivals")
    worst = max(gaps, key=lambda gap: abs(gap[0]))

    # an early arc that comes later, or a late one that comes earlier,
    # than the session's is optimistic
    def outside(gap):
        value, _, early = gap
        optimistic = value if early else -value
        return optimistic > ARRIVAL_TOLERANCE or -optimistic > PESSIMISM_TOLERANCE

    return len(gaps), worst, [gap for gap in gaps if outside(gap)]


def derate_views(args):
    """Scales the clock-to-output and clock tree arcs of a written
    model by the constraints' derates, in place, once it is held to the
    session's derated arrivals."""
    path = args.liberty
    early, late = design_derates(args.constraints)
    if not os.path.exists(path):
        raise ReportError(f"{path} is missing")
    if derate_mark(path):
        raise ReportError(f"{path} is derated already")
    with open(path) as stream:
        text = stream.read()
    text, counts = scale_arcs(text, path, early, late)
    text, marked = re.subn(r"(library\s*\([^)]*\)\s*\{[ \t]*\n)",
                           lambda match: match.group(1) + "  " + DERATE_MARK.format(early=early, late=late) + "\n",
                           text, count=1)
    if not marked or not counts:
        raise ReportError(f"{path}: no library group or no arc to scale")

    scaled = path + ".derated"
    with open(scaled, "w") as stream:
        stream.write(text)
    try:
        outputs, latencies = read_arrivals(args.arrivals)
        model = liberty_model(scaled, SESSION_CLOCK_SLEW, OUTPUT_LOAD, pin_load=True)
        count, worst, misses = compare_arrivals(model, outputs, latencies)
        if misses:
            raise ReportError(f"{path}: {len(misses)} of {count} scaled arcs differ from the session's arrivals by "
                              f"over {ARRIVAL_TOLERANCE:g} ps on the optimistic side or {PESSIMISM_TOLERANCE:g} ps "
                              f"on the other, such as {misses[0][1]} ({misses[0][0]:+.2f} ps)")
    except ReportError:
        os.remove(scaled)
        raise
    os.replace(scaled, path)
    print(f"derate: {path}: early {early:g}, late {late:g} on "
          + ", ".join(f"{number} {kind}" for kind, number in sorted(counts.items()))
          + f" arcs; {count} arcs within {abs(worst[0]):.2f} ps of the session's arrivals (worst {worst[1]})")
    return 0


def check_views(args):
    final, design = args.final, args.design
    failures, lines = [], []

    def run(label, step):
        try:
            result = step()
            if result:
                failures.extend(f"{label}: {problem}" for problem in result)
        except ReportError as error:
            failures.append(f"{label}: {error}")

    netlist = {}

    def netlist_step():
        netlist["ports"], netlist["connected"] = read_netlist_ports(os.path.join(final, f"{design}.v"))
        counts = collections.Counter(netlist["ports"].values())
        lines.append(f"netlist: {counts['input']} inputs, {counts['output']} outputs, "
                     f"{sum(1 for name, kind in netlist['ports'].items() if kind == 'input' and name not in netlist['connected'])}"
                     " inputs read by no cell")
    run(f"{design}.v", netlist_step)
    if not netlist:
        return report_views(failures, lines)
    ports = netlist["ports"]

    die = {}

    def lef_step():
        with open(os.path.join(final, f"{design}.def")) as stream:
            for line in stream:
                if line.startswith("DIEAREA"):
                    values = [int(value) / DBU for value in re.findall(r"-?\d+", line)]
                    die["size"] = (values[2] - values[0], values[3] - values[1])
                    break
        size, pins = read_lef(os.path.join(final, f"{design}.lef"))
        problems = []
        if "size" not in die or any(abs(a - b) > 0.0005 for a, b in zip(size, die["size"])):
            problems.append(f"size {size} differs from the DEF's die {die.get('size')}")
        supply = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
        if set(pins) - supply != set(ports) or not supply:
            odd = sorted((set(pins) - supply) ^ set(ports))
            problems.append(f"pins differ from the netlist's ports ({', '.join(odd[:5])}), or no supply pin")
        lines.append(f"LEF: {um(size[0])} x {um(size[1])} um, {len(pins) - len(supply)} signal pins, "
                     f"supply {', '.join(sorted(supply))}")
        return problems
    run(f"{design}.lef", lef_step)

    constraints = {}
    for mode, committed in args.constraints:
        def sdc_step(mode=mode, committed=committed):
            written = sdc_facts(os.path.join(final, f"{design}.{mode}.sdc"))
            source = sdc_facts(committed)
            constraints[mode] = written
            problems = []
            if written["clocks"] != source["clocks"] or not written["clocks"]:
                problems.append(f"clocks {written['clocks']}, the constraints {source['clocks']}")
            if written["cases"] != source["cases"]:
                problems.append(f"case analysis {written['cases']}, the constraints {source['cases']}")
            for name, kind in sorted(ports.items()):
                if name in written["clocks"]:
                    continue
                side = "input" if kind == "input" else "output"
                if written["delays"].get(name) != {(side, "min"), (side, "max")}:
                    problems.append(f"{name} lacks its {side} delays")
                    break
            if written["unreferenced"]:
                problems.append(f"{written['unreferenced']} port delays count from the clock source, not a reference pin")
            if re.search(r"-library |\w_(?:ss|tt|ff)/", written["text"]):
                problems.append("a command names one corner's library")
            lines.append(f"SDC {mode}: clocks " + ", ".join(f"{name} {period:g} ps" for name, period
                                                            in sorted(written["clocks"].items()))
                         + f", {sum(len(value) for value in written['delays'].values())} port delays, case analysis "
                         + (", ".join(f"{port} = {value}" for port, value in sorted(written["cases"].items())) or "none"))
            return problems
        run(f"{design}.{mode}.sdc", sdc_step)

    models = {}
    nets = {}
    for corner, kit_library in args.corner_lib:
        def spef_step(corner=corner):
            name, spef_ports, count = spef_facts(os.path.join(final, f"{design}.{corner}.spef"))
            nets[corner] = count
            lines.append(f"SPEF {corner}: design {name}, {len(spef_ports)} ports, {count} nets")
            problems = []
            if name != design:
                problems.append(f"design {name}")
            if spef_ports != set(ports):
                problems.append("ports differ from the netlist's")
            if not count:
                problems.append("no nets")
            return problems
        run(f"{design}.{corner}.spef", spef_step)
    if len(set(nets.values())) > 1:
        failures.append(f"SPEF: the corners hold different net counts {nets}")

    # a timing model for each mode at each corner, carrying the mode's derates
    for mode, committed in args.constraints:
        clocks = set(constraints.get(mode, {}).get("clocks", {})) or {"clk", "clk_axi"}
        cases = constraints.get(mode, {}).get("cases", {})
        for corner, kit_library in args.corner_lib:
            name = liberty_file(design, mode, corner)

            def liberty_step(mode=mode, corner=corner, kit_library=kit_library, name=name, committed=committed,
                             clocks=clocks, cases=cases):
                path = os.path.join(final, name)
                model = liberty_model(path)
                arcs = sum(len(pin["arcs"]) for pin in model["pins"].values())
                late, early = clock_to_output(model, False), clock_to_output(model, True)
                if not late or not early:
                    return ["no early and late clock-to-output arcs"]
                models[mode, corner] = model
                mark, derates = derate_mark(path), design_derates(committed)
                lines.append(f"Liberty {mode} {corner}: {model['voltage']} V, {model['temperature']} C, "
                             f"{len(model['pins'])} pins, {arcs} arcs, clock-to-output late {min(late.values()):.1f} "
                             f"to {max(late.values()):.1f} ps, early {min(early.values()):.1f} to "
                             f"{max(early.values()):.1f} ps, derates " +
                             (f"early {mark[0]:g}, late {mark[1]:g}" if mark else "none"))
                problems = check_liberty(model, liberty_library(design, mode, corner), design, ports,
                                         netlist["connected"], clocks, cases, library_conditions(kit_library))
                if mark != derates:
                    problems.append(f"clock-to-output and clock tree arcs carry derates {mark}, "
                                    f"the constraints early {derates[0]:g} and late {derates[1]:g}")
                return problems
            run(name, liberty_step)

        # each corner's clock-to-output below the slower corner's, output by output
        order = [corner for corner in ("ff", "tt", "ss") if (mode, corner) in models]
        for early in (False, True):
            side = "early" if early else "late"
            figures = {corner: clock_to_output(models[mode, corner], early) for corner in order}
            for faster, slower in zip(order, order[1:]):
                slow_outputs = [name for name, value in figures[faster].items()
                                if value >= figures[slower].get(name, float("inf"))]
                if slow_outputs:
                    failures.append(f"{mode}, {faster} against {slower}: {len(slow_outputs)} outputs have no shorter "
                                    f"{side} clock-to-output, such as {slow_outputs[0]} "
                                    f"({figures[faster][slow_outputs[0]]:.1f} against "
                                    f"{figures[slower].get(slow_outputs[0], float('nan')):.1f} ps)")
            if len(order) == 3:
                worst = {corner: max(figures[corner].items(), key=lambda item: item[1]) for corner in order}
                lines.append(f"Worst {side} clock-to-output in {mode}: " + ", ".join(
                    f"{corner} {worst[corner][1]:.1f} ps ({worst[corner][0]})" for corner in reversed(order)))
        if len(order) != len(args.corner_lib):
            failures.append(f"the clock-to-output order of {mode} is not checked: a corner's Liberty did not load")

    def gds_step():
        import klayout.db
        layout = klayout.db.Layout()
        layout.read(os.path.join(final, f"{design}.gds"))
        tops = [cell.name for cell in layout.top_cells()]
        box = layout.top_cells()[0].dbbox() if len(tops) == 1 else None
        lines.append(f"GDS: top cell {', '.join(tops)}, {box.width():.3f} x {box.height():.3f} um" if box else
                     f"GDS: top cells {', '.join(tops)}")
        if tops != [design]:
            return [f"top cells {tops}, not {design}"]
        if "size" in die and any(abs(a - b) > 0.0005 for a, b in zip((box.width(), box.height()), die["size"])):
            return [f"outline {box.width():.3f} x {box.height():.3f} differs from the DEF's die"]
        return []
    if not os.path.exists(os.path.join(final, f"{design}.gds")):
        failures.append(f"{design}.gds is missing")
    else:
        run(f"{design}.gds", gds_step)

    return report_views(failures, lines)


def report_views(failures, lines):
    for line in lines:
        print(f"views: {line}")
    for failure in failures:
        print(f"views: FAIL {failure}")
    print("views: FAIL" if failures else "views: PASS")
    return 1 if failures else 0


# ==============================================================
# Main
# ==============================================================

def discard(out, name):
    path = os.path.join(out, name)
    if os.path.exists(path):
        os.remove(path)
        print(f"handoff: removed the stale {path}")


def write(out, name, header, body):
    path = os.path.join(out, name)
    with open(path, "w") as stream:
        stream.write(header.format(report=name) + "\n\n" + "\n".join(body) + "\n")
    print(f"handoff: wrote {path}")


def pairs(text):
    key, _, value = text.partition("=")
    if not key or not value:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=PATH")
    return key, value


def output_delays(path):
    """Rising-edge clock-to-output of every output pin of a timing model,
    at the report's clock slew and output load, by port family: the
    late arcs' worse of rise and fall, and the early arcs' better."""
    model = liberty_model(path)
    families = {}
    for pin, facts in model["pins"].items():
        if facts["direction"] != "output":
            continue
        arcs = [arc for arc in facts["arcs"] if arc["type"] == "rising_edge"]
        late = [max(arc["tables"].get("cell_rise", 0.0), arc["tables"].get("cell_fall", 0.0))
                for arc in arcs if not arc["early"]]
        early = [min(arc["tables"].get("cell_rise", 1e9), arc["tables"].get("cell_fall", 1e9))
                 for arc in arcs if arc["early"]] or late
        if late:
            entry = families.setdefault(port_family(pin), {"late": [], "early": []})
            entry["late"].append(max(late))
            entry["early"].append(min(early))
    if not families:
        raise ReportError(f"{path} has no rising-edge arc on an output pin")
    return families


def compare_outputs(args):
    """Clock-to-output by port family in two sets of views, corner by corner."""
    print(f"Clock-to-output in ps at clock slew {CLOCK_SLEW:.0f} ps and load {OUTPUT_LOAD:.0f} fF, by port family: "
          f"the worst late arc and the best early arc, {args.before} against {args.after}")
    for corner in args.corners:
        before = output_delays(os.path.join(args.before, f"{args.design}.{corner}.lib"))
        after = output_delays(os.path.join(args.after, f"{args.design}.{corner}.lib"))
        if sorted(before) != sorted(after):
            raise ReportError(f"{corner}: the two views have different output families")
        print(f"{corner.upper()}: {'family':<8} {'ports':>5}  {'late before':>11} {'after':>7} {'change':>7}"
              f"  {'early before':>12} {'after':>7} {'change':>7}")
        for family in sorted(before):
            b, a = before[family], after[family]
            print(f"{corner.upper()}: {family:<8} {len(a['late']):>5}  {max(b['late']):>11.1f} {max(a['late']):>7.1f} "
                  f"{max(a['late']) - max(b['late']):>+7.1f}  {min(b['early']):>12.1f} {min(a['early']):>7.1f} "
                  f"{min(a['early']) - min(b['early']):>+7.1f}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    reports = commands.add_parser("reports")
    reports.add_argument("--final", required=True)
    reports.add_argument("--layout-name", required=True)
    reports.add_argument("--target", default="make handoff-reports")
    reports.add_argument("--design", default="fru")
    reports.add_argument("--out", required=True)
    reports.add_argument("--telemetry", required=True)
    reports.add_argument("--signoff", required=True)
    reports.add_argument("--signoff-name")
    reports.add_argument("--partial")
    reports.add_argument("--partial-name")
    reports.add_argument("--limits", default="signoff/fru.limits.toml")
    reports.add_argument("--macro-lef", nargs="*", default=[])

    views = commands.add_parser("views")
    views.add_argument("--final", required=True)
    views.add_argument("--design", default="fru")
    views.add_argument("--corner-lib", nargs="+", type=pairs, required=True)
    views.add_argument("--constraints", nargs="+", type=pairs, required=True)

    derate = commands.add_parser("derate")
    derate.add_argument("--liberty", required=True)
    derate.add_argument("--constraints", required=True)
    derate.add_argument("--arrivals", required=True)
    outputs = commands.add_parser("outputs")
    outputs.add_argument("--before", required=True)
    outputs.add_argument("--after", required=True)
    outputs.add_argument("--design", default="fru")
    outputs.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    args = parser.parse_args()
    if args.command == "outputs":
        return compare_outputs(args)
    if args.command == "views":
        return check_views(args)
    if args.command == "derate":
        return derate_views(args)

    def_path = os.path.join(args.final, f"{args.design}.def")
    lef_path = os.path.join(args.final, f"{args.design}.lef")
    layout_digest = digest(def_path)
    header = (f"{args.design} {{report}}: written by flow/handoff.py ({args.target}) from the layout {args.layout_name}, "
              f"{args.design}.def sha256 {layout_digest}")
    os.makedirs(args.out, exist_ok=True)
    failures = []

    layout = read_def(def_path)
    size, lef_pins = read_lef(lef_path)
    if abs(size[0] - layout["die"][0]) > 0.0005 or abs(size[1] - layout["die"][1]) > 0.0005:
        raise ReportError("LEF and DEF outlines differ")

    try:
        lines, _ = pin_order(layout, size, lef_pins)
        write(args.out, "pin_order.txt", header, lines)
    except ReportError as error:
        failures.append(f"pin_order.txt: {error}")
        discard(args.out, "pin_order.txt")

    run = None
    try:
        if os.path.exists(os.path.join(args.signoff, "report.json")):
            run = TimingRun(args.signoff, args.signoff_name or args.signoff)
        elif args.partial:
            run = TimingRun(args.partial, args.partial_name or args.partial, args.signoff_name or args.signoff)
        else:
            raise ReportError(f"{args.signoff} has no report.json and no partial run is named")
        check_same_layout(run.folder, layout_digest)
    except ReportError as error:
        failures.append(f"timing run: {error}")
        discard(args.out, "telemetry.txt")
        discard(args.out, "timing.txt")
        run = None

    if run is not None:
        try:
            segments = read_segments(args.telemetry)
            write(args.out, "telemetry.txt", header, telemetry(layout, segments, run.facts_of("func", "SS"), run))
        except ReportError as error:
            failures.append(f"telemetry.txt: {error}")
            discard(args.out, "telemetry.txt")
        try:
            write(args.out, "timing.txt", header, timing(run))
        except ReportError as error:
            failures.append(f"timing.txt: {error}")
            discard(args.out, "timing.txt")

    try:
        if not os.path.exists(os.path.join(args.signoff, "report.json")):
            raise ReportError(f"{args.signoff} has not ended (no report.json)")
        check_same_layout(args.signoff, layout_digest)
        signoff = TimingRun(args.signoff, args.signoff_name or args.signoff)
        write(args.out, "ir_drop.txt", header,
              ir_drop(signoff, layout, args.limits, macro_sizes(args.macro_lef)))
    except ReportError as error:
        failures.append(f"ir_drop.txt: {error}")
        discard(args.out, "ir_drop.txt")

    for failure in failures:
        print(f"handoff: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        print(f"handoff: FAIL {error}")
        sys.exit(1)

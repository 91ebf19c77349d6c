#!/usr/bin/env python3
# ==============================================================
# power_estimate.py
# Power and drop estimate of the gated macro clocks (fru_lp)
# ==============================================================
# Reads the access count of every SRAM wrapper on the workload (the
# simulator's log of make lp-access: lines "ACCESS <instance> cycles N
# accesses A writes W") and the macros' Liberty, and prints the
# estimate of "FRU specification and plan", section 14.6.
#
# A macro's Liberty power is its clock pin's energy per rising and
# falling edge times the edges it sees, plus its leakage. Ungated, the
# clock runs every cycle; gated, in the cycles of access only. The
# stated power of each macro (the sign-off limits' [power.macro_mw])
# and the cells' power are those of the prefetch level's sign-off run
# signoff-eco2-1 and are taken as they are. The drop of each rail is
# scaled from that run by the power of one bank column of the
# retention array, where both rails drop most, and by the block's
# power; the larger of the two is the estimate.

import argparse
import os
import re
import sys

PERIOD_NS = 0.640
# figures of run signoff-eco2-1 (fru_eco2), mW and mV
RUN = "signoff-eco2-1"
BLOCK_MW = 353.594
MACRO_MW = 306.134
DROP_MV = {"VDD": 11.41, "VSS": 11.849}
SHARE_MV = 11.67
# sign-off limits' stated power of each macro, mW
STATED_MW = {"fakeram_256x64": 3.5, "fakeram7_256x32": 2.0, "fakeram_256x128": 6.0}
# kind of each wrapper instance and whether the derivative gates it
KINDS = [
    (r"\.u_retention\.", "fakeram_256x64", "retention", True),
    (r"\.u_pages\.", "fakeram7_256x32", "link", True),
    (r"\.u_scoreboard\.", "fakeram7_256x32", "descriptor", True),
    (r"\.u_failover\.", "fakeram7_256x32", "hold queue", True),
    (r"\.u_lookup\.", "fakeram_256x128", "bucket table", False),
]
# clock gate of each gated macro, read from the cell library at TT
GATE_CELL = "ICGx1_ASAP7_75t_L"


def fail(message):
    print(f"power-estimate: FAIL, {message}")
    sys.exit(1)


def liberty_cell(text, cell):
    start = text.find(f"cell ({cell})")
    if start < 0:
        start = text.find(f"cell({cell})")
    if start < 0:
        fail(f"no cell {cell} in the Liberty read")
    depth = 0
    for index in range(text.find("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    fail(f"cell {cell} is not closed")


def macro_figures(folder, macro):
    path = os.path.join(folder, f"{macro}.lib")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    text = open(path).read()
    clock = re.search(r"pin\(clk\)\s*\{(.*?)\n    \}", text, re.S)
    if not clock:
        fail(f"no clock pin in {path}")
    rise = re.search(r"rise_power\([^)]*\)\s*\{.*?values\s*\(\"([^\"]+)\"\)", clock.group(1), re.S)
    fall = re.search(r"fall_power\([^)]*\)\s*\{.*?values\s*\(\"([^\"]+)\"\)", clock.group(1), re.S)
    leakage = re.search(r"\n\s*cell_leakage_power\s*:\s*([\d.]+)", text)
    if not (rise and fall and leakage):
        fail(f"clock energy or leakage not found in {path}")
    # the table does not depend on the slew; its largest value is taken
    energy_pj = max(float(v) for v in rise.group(1).split(",")) + max(float(v) for v in fall.group(1).split(","))
    # leakage in uW (the library's leakage_power_unit)
    if 'leakage_power_unit : "1uW"' not in text:
        fail(f"{path}: leakage unit is not 1uW")
    return energy_pj, float(leakage.group(1)) * 1e-3


def gate_energy(folder):
    import gzip
    path = os.path.join(folder, "asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib")
    opener = gzip.open if path.endswith(".gz") else open
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with opener(path, "rt") as handle:
        cell = liberty_cell(handle.read(), GATE_CELL)
    clock = cell[cell.find("pin (CLK)"):]
    values = []
    for kind in ("rise_power", "fall_power"):
        table = re.search(kind + r"\s*\([^)]*\)\s*\{.*?values\s*\((.*?)\);", clock, re.S)
        if not table:
            fail(f"no {kind} of {GATE_CELL} CLK")
        rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', table.group(1))]
        values.append(rows[len(rows) // 2][len(rows[0]) // 2] if isinstance(rows[0], list) else rows[len(rows) // 2])
    # fJ per edge pair in the library's units
    return sum(values) * 1e-3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--counts", required=True)
    parser.add_argument("--liberty", required=True)
    args = parser.parse_args()

    if not os.path.exists(args.counts):
        fail(f"{args.counts} is missing")
    rows = []
    for line in open(args.counts):
        if not line.startswith("ACCESS "):
            continue
        match = re.match(r"ACCESS (\S+) cycles (\d+) accesses (\d+) writes (\d+)$", line.strip())
        if not match:
            fail(f"unparsed line: {line.strip()}")
        rows.append((match.group(1), int(match.group(2)), int(match.group(3))))
    if len(rows) != 40:
        fail(f"{len(rows)} SRAM counts, 40 expected")
    if "BENCH PASS" not in open(args.counts).read():
        fail("the workload run did not pass")

    frequency_ghz = 1.0 / PERIOD_NS
    cache = {}
    kinds = {}
    for instance, cycles, accesses in rows:
        for pattern, macro, kind, gated in KINDS:
            if re.search(pattern, instance):
                break
        else:
            fail(f"instance {instance} of no known kind")
        if macro not in cache:
            cache[macro] = macro_figures(args.liberty, macro)
        energy_pj, leakage_mw = cache[macro]
        rate = accesses / cycles
        clock_mw = energy_pj * frequency_ghz
        before = clock_mw + leakage_mw
        after = clock_mw * (rate if gated else 1.0) + leakage_mw
        entry = kinds.setdefault(kind, dict(macro=macro, count=0, rates=[], before=0.0, after=0.0, gated=gated))
        entry["count"] += 1
        entry["rates"].append(rate)
        entry["before"] += before
        entry["after"] += after

    gates = sum(entry["count"] for entry in kinds.values() if entry["gated"])
    gate_mw = gates * gate_energy(args.liberty) * frequency_ghz
    cells_mw = BLOCK_MW - MACRO_MW

    print(f"Estimate from the workload's SRAM accesses ({args.counts}), the macros' Liberty and run {RUN}")
    print()
    print(f"{'kind':<14} {'macro':<17} {'count':>5} {'access rate':>13} {'Liberty before':>15} {'after':>7} "
          f"{'stated':>7} {'macros after':>13}")
    liberty_before = liberty_after = stated = 0.0
    column_before = column_after = None
    for kind, entry in kinds.items():
        count = entry["count"]
        low, high = min(entry["rates"]), max(entry["rates"])
        rate = f"{low:.3f}-{high:.3f}" if high - low > 0.0005 else f"{low:.3f}"
        kind_stated = count * STATED_MW[entry["macro"]]
        liberty_before += entry["before"]
        liberty_after += entry["after"]
        stated += kind_stated
        print(f"{kind + ('' if entry['gated'] else ' (free)'):<14} {entry['macro']:<17} {count:>5} {rate:>13} "
              f"{entry['before']:>15.1f} {entry['after']:>7.1f} {kind_stated:>7.1f} {entry['after'] + kind_stated:>13.1f}")
        if kind == "retention":
            # one bank column: four macros at the busiest bank's rate
            per_before = entry["before"] / count
            energy_pj, leakage_mw = cache[entry["macro"]]
            per_after = energy_pj * frequency_ghz * high + leakage_mw
            column_before = 4 * (per_before + STATED_MW[entry["macro"]])
            column_after = 4 * (per_after + STATED_MW[entry["macro"]])
    if column_before is None:
        fail("no retention macros counted")
    macros_after = liberty_after + stated
    block_after = cells_mw + gate_mw + macros_after
    print(f"{'total':<14} {'':<17} {sum(e['count'] for e in kinds.values()):>5} {'':>13} "
          f"{liberty_before:>15.1f} {liberty_after:>7.1f} {stated:>7.1f} {macros_after:>13.1f}")
    print()
    print(f"cells of {RUN}: {cells_mw:.1f} mW; {gates} clock gates ({GATE_CELL}, clock pin every cycle): {gate_mw:.2f} mW")
    print(f"block: {BLOCK_MW:.1f} mW in {RUN}, estimate {block_after:.1f} mW ({block_after / BLOCK_MW:.1%})")
    print(f"busiest bank column: {column_before:.1f} mW in {RUN}, estimate {column_after:.1f} mW "
          f"({column_after / column_before:.1%})")
    scale = max(block_after / BLOCK_MW, column_after / column_before)
    for rail, drop in DROP_MV.items():
        print(f"drop {rail}: {drop:.2f} mV in {RUN}, estimate {drop * scale:.2f} mV (x{scale:.3f}), "
              f"share {SHARE_MV:.2f} mV")
    print(f"ESTIMATE power_mw {block_after:.1f} ir_drop_mv {max(DROP_MV.values()) * scale:.2f}")


if __name__ == "__main__":
    main()

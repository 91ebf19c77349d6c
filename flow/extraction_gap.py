#!/usr/bin/env python3
# ==============================================================
# extraction_gap.py
# Parasitics of two extractions, net by net and in all
# ==============================================================
"""Usage: extraction_gap.py ROUTER.spef SIGNOFF.spef NETS

For each net named in NETS (one a line, as flow/extraction_gap.tcl
writes them) and for all nets that both files hold: total capacitance,
coupling capacitance and the sum of resistances in each file."""

import sys


def load(path):
    names = {}
    nets = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                words = line.split()
                current = {"total": float(words[2]), "coupling": 0.0, "resistance": 0.0}
                nets[names.get(words[1], words[1]).replace("\\", "")] = current
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*END"):
                current = None
                section = None
            elif current is not None and line[:1].isdigit():
                words = line.split()
                if section == "cap" and len(words) == 4:
                    current["coupling"] += float(words[3])
                elif section == "res":
                    current["resistance"] += float(words[3])
    if not nets:
        sys.exit(f"extraction-gap: FAIL, no nets read from {path}")
    return nets


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    router = load(sys.argv[1])
    signoff = load(sys.argv[2])
    names = [line.strip().replace("\\", "") for line in open(sys.argv[3]) if line.strip()]
    print(f"{'net':<24} {'total fF':>19} {'coupling fF':>19} {'ohms':>17}")
    print(f"{'':<24} {'router':>9} {'sign-off':>9} {'router':>9} {'sign-off':>9} {'router':>8} {'sign-off':>8}")
    for name in names:
        if name not in router or name not in signoff:
            print(f"{name:<24} not in both extractions")
            continue
        a, b = router[name], signoff[name]
        print(f"{name:<24} {a['total'] * 1e3:9.3f} {b['total'] * 1e3:9.3f} {a['coupling'] * 1e3:9.3f} "
              f"{b['coupling'] * 1e3:9.3f} {a['resistance']:8.1f} {b['resistance']:8.1f}")
    common = set(router) & set(signoff)
    totals = {}
    for key in ("total", "coupling", "resistance"):
        totals[key] = (sum(router[n][key] for n in common), sum(signoff[n][key] for n in common))
    print()
    print(f"all {len(common)} nets in both: total capacitance {totals['total'][0]:.1f} against "
          f"{totals['total'][1]:.1f} pF, coupling {totals['coupling'][0]:.1f} against {totals['coupling'][1]:.1f} pF, "
          f"resistance {totals['resistance'][0] / 1e6:.2f} against {totals['resistance'][1] / 1e6:.2f} Mohm "
          f"(router against sign-off)")


if __name__ == "__main__":
    main()

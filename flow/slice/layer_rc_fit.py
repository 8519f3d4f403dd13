#!/usr/bin/env python3
# Slice wire parasitics fit

import re
import sys
from pathlib import Path

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
FITTED = ["M2", "M3", "M4", "M5", "M6", "M7"]


def read_spef(path):
    """Return {net: [capacitance in fF, resistance in ohm]} of a SPEF file."""
    names, nets = {}, {}
    scale_c = scale_r = 1.0
    net, section = None, None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale_c = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale_r = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                net = names.get(key, key).replace("\\", "")
                nets[net] = [float(cap) * scale_c, 0.0]
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net, section = None, None
            elif line.startswith("*"):
                if section == "map" and re.match(r"\*\d+ ", line):
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                elif section == "res":
                    section = "net"
            elif section == "res" and line.strip():
                nets[net][1] += float(line.split()[3]) * scale_r
    return nets


def fit(rows, targets):
    """Least squares with every figure at least zero, by coordinate descent."""
    size = len(rows[0])
    gram = [[sum(r[i] * r[j] for r in rows) for j in range(size)] for i in range(size)]
    moment = [sum(r[i] * t for r, t in zip(rows, targets)) for i in range(size)]
    figures = [0.0] * size
    for _ in range(2000):
        for i in range(size):
            if gram[i][i] == 0:
                continue
            rest = moment[i] - sum(gram[i][j] * figures[j] for j in range(size) if j != i)
            figures[i] = max(0.0, rest / gram[i][i])
    return figures


def main():
    folder = Path(sys.argv[1])
    lengths = {layer: read_spef(folder / f"{layer}_fast.spef") for layer in LAYERS}
    extracted = read_spef(folder / "extracted.spef")
    clocks = set((folder / "clock_nets.txt").read_text().split())
    names = [n for n in extracted if n in lengths["M2"]]
    print(f"layer_rc_fit: {len(names)} nets, {sum(n in clocks for n in names)} of them clock nets")

    results = {}
    for group, members in (("all", names), ("clock", [n for n in names if n in clocks])):
        rows = [[lengths[layer][n][0] for layer in FITTED] for n in members]
        vias = [lengths["M2"][n][1] for n in members]
        caps = fit(rows, [extracted[n][0] for n in members])
        ohms = fit(rows, [extracted[n][1] - v for n, v in zip(members, vias)])
        estimate_c = sum(sum(c * x for c, x in zip(caps, row)) for row in rows)
        estimate_r = sum(sum(r * x for r, x in zip(ohms, row)) for row in rows) + sum(vias)
        print(f"layer_rc_fit: {group} nets, estimate over extraction after the fit:"
              f" capacitance {estimate_c / sum(extracted[n][0] for n in members):.3f},"
              f" resistance {estimate_r / sum(extracted[n][1] for n in members):.3f}")
        results[group] = (caps, ohms)

    # Clock nets run on M7 for a micron or two, so they keep the figure of all nets there.
    caps, ohms = results["all"]
    clock_caps, clock_ohms = results["clock"]
    clock_caps[-1], clock_ohms[-1] = caps[-1], ohms[-1]
    for name, (c_list, r_list) in (("layer_rc.tcl", (caps, ohms)), ("clock_rc.tcl", (clock_caps, clock_ohms))):
        with open(folder / name, "w") as out:
            for layer, c, r in zip(FITTED, c_list, r_list):
                out.write(f"set_layer_rc -layer {layer} -resistance {r / 1000:.4E} -capacitance {c:.4E}\n")
        print(f"layer_rc_fit: wrote {folder / name}")


if __name__ == "__main__":
    main()

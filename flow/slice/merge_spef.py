#!/usr/bin/env python3
# Slice estimate merge

import sys


def sections(path):
    """Return the header, the name map and each net's section of a SPEF file."""
    header, names, nets = [], {}, {}
    net, lines, in_map = None, [], False
    with open(path) as spef:
        for line in spef:
            if net is None and not line.startswith("*D_NET"):
                header.append(line)
                if line.startswith("*NAME_MAP"):
                    in_map = True
                elif in_map and line.startswith("*") and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                continue
            if line.startswith("*D_NET"):
                net, lines = line.split()[1], []
            lines.append(line)
            if line.startswith("*END"):
                nets[names.get(net, net).replace("\\", "")] = "".join(lines)
                net = None
    return header, names, nets


def main():
    clock_file, signal_file, list_file, out_file = sys.argv[1:5]
    clocks = set(open(list_file).read().split())
    _, clock_names, clock_nets = sections(clock_file)
    header, signal_names, signal_nets = sections(signal_file)
    if clock_names != signal_names:
        sys.exit(f"merge_spef: {clock_file} and {signal_file} name their nets differently")
    taken = 0
    with open(out_file, "w") as out:
        out.write("".join(header))
        for name, text in signal_nets.items():
            if name in clocks:
                text = clock_nets[name]
                taken += 1
            out.write(text)
    missing = len(clocks) - taken
    print(f"merge_spef: {taken} clock nets from {clock_file}, {len(signal_nets) - taken} others from {signal_file}"
          + (f", {missing} listed clock nets without parasitics" if missing else ""))


if __name__ == "__main__":
    main()

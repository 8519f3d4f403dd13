"""Put the wiring of the rerouted nets into the full layout"""

import argparse
import re
import sys


def net_entries(text, path):
    section = re.search(r"^NETS\s+\d+\s*;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit("splice: %s has no NETS section" % path)
    entries = {}
    order = []
    for block in re.split(r"\n(?=\s*- )", section.group(1).strip("\n")):
        match = re.match(r"\s*-\s+(\S+)", block)
        if not match:
            sys.exit("splice: unread net in %s: %s" % (path, block[:80]))
        entries[match.group(1)] = block
        order.append(match.group(1))
    return section, entries, order


def guide_entries(path):
    with open(path) as stream:
        text = stream.read()
    entries = {}
    order = []
    for match in re.finditer(r"^(\S+)\n\(\n(.*?)^\)\n", text, re.S | re.M):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return entries, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("full")
    parser.add_argument("routed")
    parser.add_argument("out")
    parser.add_argument("--guides", nargs=3, metavar=("FULL", "ROUTED", "OUT"))
    args = parser.parse_args()

    with open(args.full) as stream:
        full = stream.read()
    with open(args.routed) as stream:
        routed = stream.read()
    section, entries, order = net_entries(full, args.full)
    _, rerouted, _ = net_entries(routed, args.routed)

    # Take every regular net that the scratch layout routed
    # Held nets are special there, so their wiring stays as the full layout has it.
    taken = 0
    still_open = []
    for name in order:
        block = rerouted.get(name)
        if block and "+ ROUTED" in block:
            entries[name] = block
            taken += 1
        elif "+ ROUTED" not in entries[name]:
            still_open.append(name)
    print("splice: wiring of %d nets taken, %d nets have no wiring in either layout" % (taken, len(still_open)))

    body = "\n".join(entries[name] for name in order) + "\n"
    with open(args.out, "w") as stream:
        stream.write(full[:section.start(1)] + body + full[section.end(1):])
    print("splice: wrote %s" % args.out)

    # Take the guides of the same nets
    # The last repair pass in the full layout routes on them.
    if args.guides:
        full_path, routed_path, out_path = args.guides
        guides, guide_order = guide_entries(full_path)
        routed_guides, _ = guide_entries(routed_path)
        taken_guides = 0
        for name in order:
            block = rerouted.get(name)
            if block and "+ ROUTED" in block and name in routed_guides:
                if name not in guides:
                    guide_order.append(name)
                guides[name] = routed_guides[name]
                taken_guides += 1
        with open(out_path, "w") as stream:
            stream.write("".join(guides[name] for name in guide_order))
        print("splice: guides of %d nets taken, %d nets have guides, wrote %s" % (taken_guides, len(guide_order), out_path))


if __name__ == "__main__":
    main()

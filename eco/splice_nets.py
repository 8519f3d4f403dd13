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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("full")
    parser.add_argument("routed")
    parser.add_argument("out")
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


if __name__ == "__main__":
    main()

"""Cells added or moved by the ECO"""

import argparse
import re
import sys

# Fillers are taken out and put back around the ECO, so they never count.
IGNORED = re.compile(r"^FILLER")


def components(path):
    with open(path) as stream:
        text = stream.read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit("count: %s has no COMPONENTS section" % path)
    cells = {}
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"^-\s+(\S+)\s+(\S+)(.*)$", entry, re.S)
        if not match:
            raise SystemExit("count: unread component in %s: %s" % (path, entry[:80]))
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        cells[name] = (master, place.groups()[1:] if place else None)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--limit", type=int, default=250)
    args = parser.parse_args()

    base = components(args.base)
    eco = components(args.eco)
    added = [name for name, (master, _) in eco.items() if name not in base and not IGNORED.match(master)]
    removed = [name for name, (master, _) in base.items() if name not in eco and not IGNORED.match(master)]
    moved = [name for name, (master, place) in eco.items()
             if name in base and not IGNORED.match(master) and base[name][1] != place]
    resized = [name for name, (master, _) in eco.items()
               if name in base and not IGNORED.match(master) and base[name][0] != master]
    total = len(added) + len(moved)
    print("count: %d added, %d moved, %d removed, %d resized; %d added or moved, limit %d" % (
        len(added), len(moved), len(removed), len(resized), total, args.limit))
    for name in moved[:20]:
        print("count: moved %s" % name)
    if total > args.limit:
        print("count: FAIL, %d cells added or moved, over %d" % (total, args.limit))
        sys.exit(1)
    print("count: PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_reach.py   spare cells within reach of an ECO's cells
# ----------------------------------------------------------------------------
"""Usage: eco_reach.py FINAL.DEF CELLS.TXT REACH_UM

Counts the spare cells of the layout, by type, that lie within REACH_UM
(Manhattan, centre to centre) of a cell that the ECO added, and writes the
counts beside the ECO's own cells by type."""

import collections
import re
import sys


def components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text.split("\nCOMPONENTS ", 1)[1].split("END COMPONENTS", 1)[0]
    cells = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name, master, x, y = match.groups()
        cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    return cells


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    cells = components(sys.argv[1])
    reach = float(sys.argv[3])

    added = []
    for line in open(sys.argv[2]):
        words = line.split()
        if words and words[0] == "added":
            name = words[1].replace("\\", "")
            if name not in cells:
                sys.exit("eco_reach: added cell %s is not in the DEF" % name)
            added.append(name)
    if not added:
        sys.exit("eco_reach: no added cells in %s" % sys.argv[2])

    spares = {name: cell for name, cell in cells.items() if name.startswith("spare_")}
    if not spares:
        sys.exit("eco_reach: the layout holds no spare cells")

    within = collections.Counter()
    for name, (master, x, y) in spares.items():
        if any(abs(x - cells[other][1]) + abs(y - cells[other][2]) <= reach for other in added):
            within[master] += 1
    needed = collections.Counter(cells[name][0] for name in added)

    print("ECO cells by type (all added cells, repair and hold buffers included)")
    for master, count in sorted(needed.items(), key=lambda item: -item[1]):
        print("  %-32s %5d" % (master, count))
    print("  %-32s %5d" % ("total", sum(needed.values())))
    print("Spare cells within %.0f um of an ECO cell, of %d in the layout" % (reach, len(spares)))
    for master, count in sorted(within.items(), key=lambda item: -item[1]):
        print("  %-32s %5d" % (master, count))
    print("  %-32s %5d" % ("total", sum(within.values())))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_table.py   spare island tables of a final layout
# ----------------------------------------------------------------------------

import hashlib
import math
import os
import re
import statistics
import sys

DEF_FILE = sys.argv[1]
OUT = sys.argv[2]
# Optional: a list of spares that a metal-only ECO used (instance first on
# each line) and the ECO's name
USED_FILE = sys.argv[3] if len(sys.argv) > 3 else None
USED_BY = sys.argv[4] if len(sys.argv) > 4 else "an ECO"
DESIGN = os.path.basename(os.path.dirname(DEF_FILE))

SPARE = re.compile(r"^spare_(?P<region>.+)_(?P<island>\d+)_(?P<cell>tie|[a-z0-9]+_\d+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(text):
    sys.exit(f"spare_table: {text}")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule, *[line(row) for row in rows], rule]) + "\n"


# ----------------------------------------------------------------------------
# Spare cells of the DEF
# ----------------------------------------------------------------------------

if not os.path.isfile(DEF_FILE):
    fail(f"{DEF_FILE} is missing")
with open(DEF_FILE, "rb") as handle:
    layout = hashlib.sha256(handle.read()).hexdigest()[:12]

units = None
islands = {}
masters = {}
in_components = False
with open(DEF_FILE) as handle:
    for text in handle:
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = int(text.split()[3])
        elif text.startswith("COMPONENTS"):
            in_components = True
        elif text.startswith("END COMPONENTS"):
            break
        elif in_components:
            found = COMPONENT.match(text)
            if not found:
                continue
            name, master, x, y = found.groups()
            spare = SPARE.match(name.replace("\\", ""))
            if not spare:
                continue
            key = (spare["region"], int(spare["island"]))
            islands.setdefault(key, []).append((int(x), int(y)))
            masters[master] = masters.get(master, 0) + 1

if units is None:
    fail(f"{DEF_FILE} states no distance units")

used = {}
if USED_FILE:
    if not os.path.isfile(USED_FILE):
        fail(f"{USED_FILE} is missing")
    with open(USED_FILE) as handle:
        for text in handle:
            if not text.strip():
                continue
            spare = SPARE.match(text.split()[0])
            if not spare:
                fail(f"{text.split()[0]} in {USED_FILE} is no spare cell")
            used.setdefault((spare["region"], int(spare["island"])), []).append(spare["cell"])
    if not used:
        fail(f"{USED_FILE} names no spare")
if not islands:
    fail(f"{DEF_FILE} holds no spare cells")

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------

# An island stands at the mean of its cells' origins.
centres = {key: (statistics.fmean(x for x, _ in cells) / units, statistics.fmean(y for _, y in cells) / units)
           for key, cells in islands.items()}


def nearest(key):
    x, y = centres[key]
    return min(math.hypot(x - other_x, y - other_y) for other, (other_x, other_y) in centres.items() if other != key)


rows = []
for key in sorted(islands, key=lambda key: (centres[key][1], centres[key][0])):
    region, number = key
    x, y = centres[key]
    distance = f"{nearest(key):.0f}" if len(islands) > 1 else "-"
    row = [f"``spare_{region}_{number}``", f"``{region}``", f"{x:.1f}", f"{y:.1f}", len(islands[key]), distance]
    if USED_FILE:
        row.append(", ".join(f"``{cell}``" for cell in sorted(used.get(key, []))) or "-")
    rows.append(row)

missing = [key for key in used if key not in islands]
if missing:
    fail(f"used spares of islands that the layout lacks: {missing}")

spacing = [nearest(key) for key in islands] if len(islands) > 1 else [0.0]
regions = sorted({region for region, _ in islands})
cells = sum(masters.values())

header = ["Island", "Region", "x (um)", "y (um)", "Cells", "Nearest (um)"]
used_note = ""
if USED_FILE:
    header.append(f"Used by {USED_BY}")
    used_note = f" The last column names the spares that {USED_BY} connected, from {USED_FILE}."
body = ["The spare islands of the final layout are given in the following table, south to north. "
        "Positions are the mean of the cells' origins in um, and the column Nearest gives the distance to "
        f"the nearest other island.{used_note}\n\n",
        table(header, rows),
        f"\nThe islands hold the following cells, {cells} in all.\n\n",
        table(["Cell", "Count"], [[f"``{master}``", count] for master, count in sorted(masters.items())]),
        f"\n*Source: {DESIGN} layout {layout} (final.def), {len(islands)} islands over {len(regions)} regions, "
        f"nearest-island distance {min(spacing):.0f} to {max(spacing):.0f} um, median "
        f"{statistics.median(spacing):.0f} um.*\n"]

with open(OUT, "w") as handle:
    handle.write(f".. Generated by scripts/spare_table.py (make spare-tables)\n"
                 f".. from {DEF_FILE}. Do not edit.\n\n")
    handle.write("".join(body))
print(f"spare_table: wrote {OUT}, {len(islands)} islands, {cells} cells")

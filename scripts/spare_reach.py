#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_reach.py   distance from every logic cell to each spare type
# ----------------------------------------------------------------------------
"""Usage: spare_reach.py DEF --reach UM [--lef LEF] [--out FILE]

For every logic cell of a placed or final DEF, finds the nearest spare of
each type of the island mix (Manhattan distance between cell centres, um),
and reports the worst and the 99th percentile distance per type against the
reach. Logic cells are the standard cells of the DEF other than:

  * spare cells (spare_<region>_<island>_<type>_<n>) and island tie cells
    (spare_<region>_<island>_tie),
  * every tie cell (sky130_fd_sc_hd__conb_*), which holds the islands'
    inputs, the revision bits and the constants of the netlist,
  * filler, well tap and antenna diode cells, and every other cell whose
    LEF class is not plain CORE, and decap cells (*__decap_*),
  * macros, whose masters the standard-cell LEF does not hold.

The report also names the island that is alone within the reach of the most
cells, measured to the mean of its cells' centres, which is the island whose
loss the check is surest to see. Exits 1 when a cell lies beyond the reach,
and 2 when the DEF or LEF can't be read, a cell is not placed, or the layout
holds no spare."""

import argparse
import collections
import math
import os
import re
import sys

SPARE = re.compile(r"^spare_(?P<island>.+_\d+)_(?P<type>[a-z][a-z0-9]*)_\d+$")
TIE = re.compile(r"^spare_(?P<island>.+_\d+)_tie$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def fail(text):
    print(f"spare_reach: FAIL  {text}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def read_lef(path):
    if not os.path.isfile(path):
        fail(f"no LEF {path}")
    masters = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not masters:
        fail(f"{path} holds no cell")
    return masters


def read_components(path):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    units = None
    count = None
    components = []
    statement = ""
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    count = int(line.split()[1])
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                fail(f"component statement not understood: {statement.strip()[:80]}")
            placement = PLACEMENT.search(statement)
            location = (int(placement.group(2)), int(placement.group(3)), placement.group(4)) if placement else None
            components.append((words[1].replace("\\", ""), words[2], location))
            statement = ""
        else:
            fail(f"{path} has no complete COMPONENTS section")
    if units is None:
        fail(f"{path} states no distance units")
    if count != len(components):
        fail(f"{path} declares {count} components and lists {len(components)}")
    return units, components


# ----------------------------------------------------------------------------
# Nearest spare
# ----------------------------------------------------------------------------

class Grid:
    """Points in square buckets. A search widens ring by ring and stops once
    no unseen bucket can hold a nearer point."""

    def __init__(self, points, pitch):
        self.pitch = pitch
        self.buckets = {}
        for point in points:
            key = (int(point[0] // pitch), int(point[1] // pitch))
            self.buckets.setdefault(key, []).append(point)
        columns = [key[0] for key in self.buckets]
        rows = [key[1] for key in self.buckets]
        self.span = max(max(columns) - min(columns), max(rows) - min(rows)) + 1
        self.origin = (min(columns), min(rows))

    def nearest(self, x, y):
        column, row = int(x // self.pitch), int(y // self.pitch)
        best = math.inf
        best_point = None
        ring = 0
        limit = self.span + abs(column - self.origin[0]) + abs(row - self.origin[1])
        while ring <= limit:
            for key in self.ring(column, row, ring):
                for point in self.buckets.get(key, ()):
                    distance = abs(point[0] - x) + abs(point[1] - y)
                    if distance < best:
                        best, best_point = distance, point
            if best <= ring * self.pitch:
                break
            ring += 1
        return best, best_point

    def within(self, x, y, reach):
        column, row = int(x // self.pitch), int(y // self.pitch)
        for ring in range(int(reach // self.pitch) + 2):
            for key in self.ring(column, row, ring):
                for point in self.buckets.get(key, ()):
                    if abs(point[0] - x) + abs(point[1] - y) <= reach:
                        yield point

    @staticmethod
    def ring(column, row, ring):
        if ring == 0:
            yield column, row
            return
        for offset in range(-ring, ring + 1):
            yield column + offset, row - ring
            yield column + offset, row + ring
        for offset in range(-ring + 1, ring):
            yield column - ring, row + offset
            yield column + ring, row + offset


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Distance from every logic cell to each spare type")
    parser.add_argument("def_file")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"))
    parser.add_argument("--out")
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    units, components = read_components(arguments.def_file)

    # Logic cells and spares
    logic = []
    spares = {}
    islands = set()
    excluded = {"spare and island tie": 0, "other tie": 0, "filler, tap, diode or decap": 0, "macro": 0}
    for name, master, location in components:
        view = masters.get(master)
        spare = SPARE.match(name)
        tie = TIE.match(name)
        if spare or tie:
            island = (spare or tie).group("island")
            islands.add(island)
            excluded["spare and island tie"] += 1
            if spare:
                if location is None:
                    fail(f"spare {name} is not placed")
                spares.setdefault(spare.group("type"), []).append((name, master, location))
            continue
        if view is None:
            excluded["macro"] += 1
            continue
        if "__conb_" in master:
            excluded["other tie"] += 1
            continue
        if view["class"] != "CORE" or "__decap_" in master:
            excluded["filler, tap, diode or decap"] += 1
            continue
        if location is None:
            fail(f"logic cell {name} is not placed")
        logic.append((name, master, location))

    if not spares:
        fail("the layout holds no spare cell")
    if not logic:
        fail("the layout holds no logic cell")

    def centre(master, location):
        x, y, orient = location
        size = masters[master]["size"] if master in masters else None
        if size is None:
            fail(f"no size for {master}")
        width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
        return x / units + width / 2, y / units + height / 2

    cells = [(name, *centre(master, location)) for name, master, location in logic]

    # Distances by type
    report = []
    beyond_total = 0
    for kind in sorted(spares):
        points = [(*centre(master, location), name) for name, master, location in spares[kind]]
        grid = Grid(points, max(20.0, arguments.reach / 4))
        distances = []
        worst = (-1.0, None, None)
        beyond = 0
        for name, x, y in cells:
            distance, point = grid.nearest(x, y)
            distances.append(distance)
            if distance > arguments.reach:
                beyond += 1
            if distance > worst[0]:
                worst = (distance, (name, x, y), point)
        beyond_total += beyond
        report.append((kind, len(points), worst, percentile(distances, 0.99), beyond))

    # Islands alone within reach
    members = {}
    for kind in spares:
        for name, master, location in spares[kind]:
            members.setdefault(SPARE.match(name).group("island"), []).append(centre(master, location))
    middles = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points), island)
               for island, points in members.items()]
    grid = Grid(middles, max(20.0, arguments.reach / 4))
    alone = collections.Counter()
    for name, x, y in cells:
        near = list(grid.within(x, y, arguments.reach))
        if len(near) == 1:
            alone[near[0][2]] += 1

    # Report
    lines = [f"spare_reach: {arguments.def_file}",
             f"logic cells  {len(cells)}",
             "excluded     " + ", ".join(f"{count} {what}" for what, count in excluded.items()),
             f"islands      {len(islands)}",
             f"reach        {arguments.reach:.0f} um, Manhattan between cell centres",
             "",
             f"{'type':<8} {'spares':>6} {'worst':>8} {'p99':>8} {'beyond':>7}  worst cell (um) and nearest spare"]
    for kind, count, (distance, cell, point), p99, beyond in report:
        name, x, y = cell
        lines.append(f"{kind:<8} {count:>6} {distance:>8.1f} {p99:>8.1f} {beyond:>7}  "
                     f"{name} ({x:.1f}, {y:.1f}) to {point[2]} ({point[0]:.1f}, {point[1]:.1f})")
    if alone:
        island, count = alone.most_common(1)[0]
        lines += ["", f"sole island  spare_{island}  alone within {arguments.reach:.0f} um of {count} cells"]
    else:
        lines += ["", "sole island  none"]
    worst_type = max(report, key=lambda row: row[2][0])
    verdict = "PASS" if beyond_total == 0 else "FAIL"
    lines += ["", f"spare_reach: {verdict}  worst {worst_type[2][0]:.1f} um ({worst_type[0]}), "
                  f"{beyond_total} cell and type pairs beyond {arguments.reach:.0f} um"]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    sys.exit(0 if beyond_total == 0 else 1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_layers.py   routing layers and nets that an ECO changed
# ----------------------------------------------------------------------------
"""Usage: eco_layers.py BASE.DEF ECO.DEF [--names]

Compares the regular wiring of every net in two DEFs and prints the number of
nets whose wiring differs, for each routing and cut layer the number of those
nets with wiring on it in either DEF, and for each layer the number of nets
whose wiring on that layer itself differs. A layer with none is unchanged."""

import collections
import re
import sys

LAYER = re.compile(r"\b(li1|met[1-5])\b")
# Cuts by the names of the kit's generated vias
CUTS = [("L1M1", "mcon"), ("M1M2", "via"), ("M2M3", "via2"), ("M3M4", "via3"), ("M4M5", "via4")]


def nets(path):
    wiring = {}
    section = False
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = True
                continue
            if not section:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                lines = []
            elif name is not None:
                lines.append(stripped)
            if stripped.endswith(";") and name is not None:
                routed = [item for item in lines if item.startswith(("+ ROUTED", "NEW"))]
                wiring[name] = tuple(routed)
                name = None
    if not wiring:
        sys.exit("eco_layers: no NETS section in %s" % path)
    return wiring


POINTS = re.compile(r"^(\S+)((?:\s+(?:TAPER|TAPERRULE \S+|STYLE \d+|MASK \d+))*)((?:\s*\([^)]*\))*)\s*(.*)$")


def by_layer(items):
    """Splits a net's wiring into wire segments by routing layer and vias by
    cut layer, each as a sorted tuple."""
    shapes = collections.defaultdict(list)
    for item in items:
        text = re.sub(r"^(\+ ROUTED|NEW)\s+", "", item).rstrip(" ;")
        match = POINTS.match(text)
        if not match:
            sys.exit("eco_layers: unread wiring '%s'" % item)
        layer, rule, points, rest = match.groups()
        points = rule + points
        if not LAYER.fullmatch(layer):
            sys.exit("eco_layers: unknown layer in '%s'" % item)
        point_list = re.findall(r"\([^)]*\)", points)
        if rest.startswith("RECT") or len(point_list) > 1:
            shapes[layer].append(points + " " + rest)
        if rest and not rest.startswith("RECT"):
            for prefix, cut in CUTS:
                if rest.startswith(prefix):
                    shapes[cut].append(point_list[-1] + " " + rest)
                    break
            else:
                sys.exit("eco_layers: unknown via in '%s'" % item)
    return {layer: tuple(sorted(found)) for layer, found in shapes.items()}


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    base = nets(sys.argv[1])
    eco = nets(sys.argv[2])
    changed = [name for name in set(base) | set(eco) if base.get(name) != eco.get(name)]
    layers = collections.Counter()
    for name in changed:
        seen = set()
        for item in base.get(name, ()) + eco.get(name, ()):
            seen.update(LAYER.findall(item))
            for prefix, cut in CUTS:
                if prefix in item:
                    seen.add(cut)
        for layer in seen:
            layers[layer] += 1
    differing = collections.Counter()
    for name in changed:
        old = by_layer(base.get(name, ()))
        new = by_layer(eco.get(name, ()))
        for layer in set(old) | set(new):
            if old.get(layer) != new.get(layer):
                differing[layer] += 1
    print("nets with changed wiring: %d of %d" % (len(changed), len(eco)))
    print("  layer  nets with wiring there  nets whose wiring there changed")
    for layer in ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]:
        print("  %-5s  %22d  %31d" % (layer, layers.get(layer, 0), differing.get(layer, 0)))
    if len(sys.argv) > 3 and sys.argv[3] == "--names":
        for name in sorted(changed):
            print("changed " + name)


if __name__ == "__main__":
    main()

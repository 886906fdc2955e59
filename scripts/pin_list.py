#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_list.py   pin list of a block's LEF abstract
# ----------------------------------------------------------------------------
"""Usage: pin_list.py [--source TEXT] LEF OUT.csv

One row is written for every shape of every pin, with its centre in um from
the die's lower-left corner. TEXT names the LEF in the header line."""

import argparse
import csv
import decimal
import hashlib
import io
import os
import sys
from decimal import Decimal

GENERATOR = "scripts/pin_list.py"
COLUMNS = ("pin", "direction", "use", "layer", "edge", "order", "x", "y", "width", "height")
EDGES = ("west", "east", "south", "north")
INSIDE = "inside"
DIRECTIONS = ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU")
USES = ("SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK")
UNIT_KINDS = ("DATABASE", "TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY")


class LefError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF reader
# ----------------------------------------------------------------------------

# Every statement and section of the abstract is either read or refused, so
# that a section this reader does not know can never pass unseen.
class Reader:
    def __init__(self, path, text):
        self.path = path
        self.words = []
        for number, line in enumerate(text.splitlines(), 1):
            for word in line.split("#", 1)[0].split():
                self.words.append((number, word))
        self.index = 0

    def error(self, text):
        line = self.words[min(self.index, len(self.words) - 1)][0] if self.words else 0
        raise LefError(f"{self.path}:{line}: {text}")

    def peek(self):
        if self.index >= len(self.words):
            self.error("file ends inside a section")
        return self.words[self.index][1]

    def take(self):
        word = self.peek()
        self.index += 1
        return word

    def expect(self, *words):
        for word in words:
            found = self.take()
            if found != word:
                self.index -= 1
                self.error(f"expected {word}, found {found}")

    def statement(self):
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def done(self):
        return self.index >= len(self.words)


def dbu(reader, word, units):
    try:
        value = Decimal(word) * units
    except decimal.InvalidOperation:
        reader.error(f"{word} is not a number")
    if value != value.to_integral_value():
        reader.error(f"{word} is off the {units} per um grid")
    return int(value)


def read_units(reader):
    units = None
    while reader.peek() != "END":
        words = reader.statement()
        if not words or words[0] not in UNIT_KINDS:
            reader.error(f"unknown UNITS statement {' '.join(words)}")
        if words[0] == "DATABASE":
            if len(words) != 3 or words[1] != "MICRONS" or not words[2].isdigit() or int(words[2]) == 0:
                reader.error("DATABASE MICRONS needs a whole number")
            units = int(words[2])
    reader.expect("END", "UNITS")
    return units


def read_port(reader, units, shapes):
    layer = None
    count = 0
    while reader.peek() != "END":
        words = reader.statement()
        if not words:
            reader.error("empty statement in PORT")
        if words[0] == "CLASS":
            continue
        if words[0] == "LAYER":
            if len(words) < 2:
                reader.error("LAYER without a name")
            layer = words[1]
            continue
        if words[0] != "RECT":
            reader.error(f"{words[0]} in a PORT is not read by this script")
        if layer is None:
            reader.error("RECT before any LAYER")
        numbers = words[3:] if len(words) > 1 and words[1] == "MASK" else words[1:]
        if len(numbers) != 4:
            reader.error("RECT needs four numbers")
        x1, y1, x2, y2 = (dbu(reader, word, units) for word in numbers)
        shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        count += 1
    reader.expect("END")
    if count == 0:
        reader.error("PORT without a shape")


def read_pin(reader, name, units):
    pin = {"name": name, "direction": None, "use": None, "shapes": []}
    while True:
        word = reader.peek()
        if word == "END":
            reader.take()
            reader.expect(name)
            break
        if word == "PORT":
            reader.take()
            read_port(reader, units, pin["shapes"])
            continue
        words = reader.statement()
        if not words:
            reader.error(f"empty statement in PIN {name}")
        if words[0] == "DIRECTION":
            if len(words) < 2 or words[1] not in DIRECTIONS:
                reader.error(f"unknown direction of PIN {name}")
            pin["direction"] = words[1]
        elif words[0] == "USE":
            if len(words) != 2 or words[1] not in USES:
                reader.error(f"unknown use of PIN {name}")
            pin["use"] = words[1]
        elif words[0] == "SHAPE" or words[0].startswith("ANTENNA"):
            pass
        else:
            reader.error(f"{words[0]} in PIN {name} is not read by this script")
    if pin["direction"] is None or pin["use"] is None:
        reader.error(f"PIN {name} lacks DIRECTION or USE")
    if not pin["shapes"]:
        reader.error(f"PIN {name} has no PORT")
    return pin


def read_obstructions(reader):
    while reader.peek() != "END":
        words = reader.statement()
        if not words or words[0] not in ("LAYER", "RECT", "POLYGON", "WIDTH", "PATH", "VIA", "DESIGNRULEWIDTH"):
            reader.error(f"unknown OBS statement {' '.join(words)}")
    reader.expect("END")


def read_macro(reader, name, units):
    macro = {"name": name, "size": None, "origin": (0, 0), "pins": []}
    names = set()
    while True:
        word = reader.take()
        if word == "END":
            reader.expect(name)
            break
        if word == "PIN":
            pin = read_pin(reader, reader.take(), units)
            if pin["name"] in names:
                reader.error(f"PIN {pin['name']} appears twice")
            names.add(pin["name"])
            macro["pins"].append(pin)
            continue
        if word == "OBS":
            read_obstructions(reader)
            continue
        reader.index -= 1
        words = reader.statement()
        if words[0] == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                reader.error("SIZE needs width BY height")
            macro["size"] = (dbu(reader, words[1], units), dbu(reader, words[3], units))
        elif words[0] == "ORIGIN":
            if len(words) != 3:
                reader.error("ORIGIN needs two numbers")
            macro["origin"] = (dbu(reader, words[1], units), dbu(reader, words[2], units))
        elif words[0] not in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
            reader.error(f"{words[0]} in MACRO {name} is not read by this script")
    if macro["size"] is None or min(macro["size"]) <= 0:
        reader.error(f"MACRO {name} has no SIZE")
    if not macro["pins"]:
        reader.error(f"MACRO {name} has no PIN")
    return macro


def read_lef(path, text=None):
    """The one macro of an abstract, with its pins' shapes in database units."""
    if text is None:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise LefError(f"{path}: {error.strerror}")
    reader = Reader(path, text)
    if reader.done():
        raise LefError(f"{path}: empty file")
    units = None
    macros = []
    while not reader.done():
        word = reader.take()
        if word == "UNITS":
            units = read_units(reader)
        elif word == "MACRO":
            if units is None:
                reader.error("MACRO before UNITS")
            macros.append(read_macro(reader, reader.take(), units))
        elif word == "END":
            reader.expect("LIBRARY")
            if not reader.done():
                reader.error("text after END LIBRARY")
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.index -= 1
            reader.statement()
        else:
            reader.index -= 1
            reader.error(f"{word} is not read by this script")
    if units is None:
        raise LefError(f"{path}: no UNITS section")
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, one expected")
    macro = macros[0]
    macro["units"] = units
    return macro


# ----------------------------------------------------------------------------
# Pin rows
# ----------------------------------------------------------------------------

def edge_rank(edge):
    if edge == INSIDE:
        return (1, 0, ())
    parts = edge.split("+")
    return (0, len(parts), tuple(EDGES.index(part) for part in parts))


def along(row, vertical):
    return (row["y"], row["x"]) if vertical else (row["x"], row["y"])


def pin_rows(macro):
    """Rows in die coordinates (um, exact), sorted by edge and order."""
    units = macro["units"]
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    rows = []
    for pin in macro["pins"]:
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            # LEF geometry is drawn about the origin, so the die's corner
            # lies at minus the origin
            x1, x2, y1, y2 = x1 + origin_x, x2 + origin_x, y1 + origin_y, y2 + origin_y
            if x1 < 0 or y1 < 0 or x2 > width or y2 > height:
                raise LefError(f"pin {pin['name']} has a shape outside the die")
            touched = [edge for edge, hit in zip(EDGES, (x1 == 0, x2 == width, y1 == 0, y2 == height)) if hit]
            rows.append({
                "pin": pin["name"], "direction": pin["direction"], "use": pin["use"], "layer": layer,
                "edge": "+".join(touched) if touched else INSIDE, "order": 0,
                "x": Decimal(x1 + x2) / (2 * units), "y": Decimal(y1 + y2) / (2 * units),
                "width": Decimal(x2 - x1) / units, "height": Decimal(y2 - y1) / units,
            })

    # Order along each edge, from its west or south end
    groups = {}
    for row in rows:
        groups.setdefault(row["edge"], []).append(row)
    for edge, group in groups.items():
        vertical = set(edge.split("+")) <= {"west", "east"}
        group.sort(key=lambda row: (along(row, vertical), row["layer"], row["pin"], row["width"], row["height"]))
        for order, row in enumerate(group, 1):
            row["order"] = order
    rows.sort(key=lambda row: (edge_rank(row["edge"]), row["order"]))
    return rows


def microns(value):
    return str(value.quantize(Decimal("0.001"), rounding=decimal.ROUND_HALF_UP))


def outline_line(macro):
    units = macro["units"]
    width, height = (microns(Decimal(value) / units) for value in macro["size"])
    origin_x, origin_y = (microns(Decimal(value) / units) for value in macro["origin"])
    return f"# macro {macro['name']} size {width} by {height} origin {origin_x} {origin_y}"


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="pin_list.py")
    parser.add_argument("--source")
    parser.add_argument("lef")
    parser.add_argument("out")
    arguments = parser.parse_args()

    try:
        macro = read_lef(arguments.lef)
        rows = pin_rows(macro)
    except LefError as error:
        sys.exit(f"pin_list: {error}")
    with open(arguments.lef, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()

    text = io.StringIO()
    source = arguments.source or arguments.lef
    text.write(f"# Generated by {GENERATOR} from {source}, sha256 {digest}. Do not edit.\n")
    text.write(outline_line(macro) + "\n")
    writer = csv.writer(text, lineterminator="\n")
    writer.writerow(COLUMNS)
    for row in rows:
        writer.writerow([row["pin"], row["direction"], row["use"], row["layer"], row["edge"], row["order"]] +
                        [microns(row[key]) for key in ("x", "y", "width", "height")])

    # Written whole or not at all, since the lists are committed
    temporary = arguments.out + ".part"
    with open(temporary, "w") as handle:
        handle.write(text.getvalue())
    os.replace(temporary, arguments.out)
    pins = len(macro["pins"])
    print(f"pin_list: {pins} pins, {len(rows)} shapes of {macro['name']} in {arguments.out}")


if __name__ == "__main__":
    main()

# ----------------------------------------------------------------------------
# metal_density.py   metal density of a GDS against the kit's rules
# ----------------------------------------------------------------------------

import sys

import pya

# Drawn datatypes of each metal as the kit's density deck selects them
# (all but labels 5, 10 and vias 44), with the metal's fill layer. The deck
# bounds the whole area at 60% (met5 76%). The kit's tiled check takes 700 um
# windows stepped by 70 um, between 35% and 60% (met5 45% and 76%).
LAYERS = [
    # name  layer  fill      window min, max   whole max
    ("li1",  67, (56, 28), 0.35, 0.60, 0.60),
    ("met1", 68, (36, 28), 0.35, 0.60, 0.60),
    ("met2", 69, (41, 28), 0.35, 0.60, 0.60),
    ("met3", 70, (34, 28), 0.35, 0.60, 0.60),
    ("met4", 71, (51, 28), 0.35, 0.60, 0.60),
    ("met5", 72, (59, 28), 0.45, 0.76, 0.76),
]
SKIPPED_DATATYPES = {5, 10, 44}
TILE_UM = 70.0
WINDOW_TILES = 10


class TileAreas(pya.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[(ix, iy)] = obj


layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
die = top.dbbox()

# Each layer's merged area in every 70 um tile
tile_areas = {}
for name, number, fill, *_ in LAYERS:
    sources = [(info.layer, info.datatype) for info in layout.layer_infos()
               if (info.layer == number and info.datatype not in SKIPPED_DATATYPES)
               or (info.layer, info.datatype) == fill]
    if not sources:
        tile_areas[name] = None
        continue
    processor = pya.TilingProcessor()
    processor.frame = die
    processor.tile_size(TILE_UM, TILE_UM)
    processor.tile_origin(die.left, die.bottom)
    processor.threads = int(threads)
    terms = []
    for index, (layer, datatype) in enumerate(sources):
        processor.input(f"s{index}", layout, top.cell_index(), layout.layer(layer, datatype))
        terms.append(f"s{index}")
    receiver = TileAreas()
    processor.output("areas", receiver)
    processor.queue(f"var shapes = {' + '.join(terms)}; _output(areas, to_f(shapes.area(_tile.bbox)) * {layout.dbu} * {layout.dbu})")
    processor.execute(f"density of {name}")
    tile_areas[name] = receiver.areas

# Tile grid and area of each tile, the last row and column clipped at the die
columns = int(-(-die.width() // TILE_UM))
rows = int(-(-die.height() // TILE_UM))


def tile_box(ix, iy):
    left = die.left + ix * TILE_UM
    bottom = die.bottom + iy * TILE_UM
    return pya.DBox(left, bottom, min(left + TILE_UM, die.right), min(bottom + TILE_UM, die.top))


def window_density(areas, ix, iy):
    metal = 0.0
    total = 0.0
    for x in range(ix, min(ix + WINDOW_TILES, columns)):
        for y in range(iy, min(iy + WINDOW_TILES, rows)):
            metal += areas.get((x, y), 0.0)
            total += tile_box(x, y).area()
    return metal / total


window_starts_x = range(max(1, columns - WINDOW_TILES + 1))
window_starts_y = range(max(1, rows - WINDOW_TILES + 1))

with open(out, "w") as report:
    report.write(f"# metal density of {gds} ({top.name}, {die.width():.2f} x {die.height():.2f} um), "
                 f"written by scripts/metal_density.py\n")
    report.write(f"# windows {WINDOW_TILES * TILE_UM:.0f} um stepped by {TILE_UM:.0f} um, "
                 f"{len(window_starts_x) * len(window_starts_y)} windows\n")
    report.write(f"{'layer':6} {'fill':>5} {'whole':>7} {'max':>5} {'win_min':>8} {'win_max':>8} "
                 f"{'min':>5} {'max':>5} {'low':>5} {'high':>5} verdict\n")
    for name, number, fill, low_limit, high_limit, whole_limit in LAYERS:
        areas = tile_areas[name]
        if areas is None:
            report.write(f"{name:6} no shapes\n")
            continue
        whole = sum(areas.values()) / die.area()
        windows = [window_density(areas, ix, iy) for ix in window_starts_x for iy in window_starts_y]
        low_windows = sum(1 for value in windows if value < low_limit)
        high_windows = sum(1 for value in windows if value > high_limit)
        filled = "yes" if any(info.layer == fill[0] and info.datatype == fill[1]
                              for info in layout.layer_infos()
                              if not top.bbox_per_layer(layout.layer(info)).empty()) else "no"
        verdict = "pass" if whole <= whole_limit and low_windows == 0 and high_windows == 0 else "FAIL"
        report.write(f"{name:6} {filled:>5} {100 * whole:6.1f}% {100 * whole_limit:4.0f}% "
                     f"{100 * min(windows):7.1f}% {100 * max(windows):7.1f}% "
                     f"{100 * low_limit:4.0f}% {100 * high_limit:4.0f}% {low_windows:5d} {high_windows:5d} {verdict}\n")

print(open(out).read())
sys.exit(0)

# ----------------------------------------------------------------------------
# handoff_gds.py   read the hand-off GDS back into the layout viewer
# ----------------------------------------------------------------------------

import os
import re
import sys

import pya

folder = dir
failures = 0


def record(design, text):
    print(f"readback  {design} gds  {text}", flush=True)


for design in designs.split():
    path = os.path.join(folder, f"{design}.gds")
    lef_path = os.path.join(folder, f"{design}.lef")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        record(design, f"FAIL {design}.gds is missing or empty")
        failures += 1
        continue

    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        record(design, f"FAIL {design}.gds could not be read: {error}")
        failures += 1
        continue

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        record(design, f"FAIL top cells {tops}, expected [{design}]")
        failures += 1
        continue
    top = layout.top_cell()
    box = top.dbbox()

    # Die size of the abstract
    with open(lef_path) as lef:
        size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef.read(), re.M)
    if not size:
        record(design, f"FAIL no SIZE in {design}.lef")
        failures += 1
        continue
    width, height = float(size.group(1)), float(size.group(2))

    layers = sorted((info.layer, info.datatype) for info in layout.layer_infos()
                    if not top.bbox_per_layer(layout.layer(info)).empty())
    record(design, f"top cell {design}, {layout.cells()} cells, "
                   f"bbox ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f}) um, "
                   f"{len(layers)} layers: {' '.join(f'{layer}/{datatype}' for layer, datatype in layers)}")

    # The layout may reach past the die only by less than a grid step
    if abs(box.left) > 0.005 or abs(box.bottom) > 0.005 or \
            abs(box.width() - width) > 0.005 or abs(box.height() - height) > 0.005:
        record(design, f"FAIL bbox {box.width():.3f} x {box.height():.3f} um against "
                       f"{width:.3f} x {height:.3f} um in {design}.lef")
        failures += 1
        continue
    record(design, "pass")

sys.exit(1 if failures else 0)

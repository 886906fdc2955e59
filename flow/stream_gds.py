# ----------------------------------------------------------------------------
# stream_gds.py   final DEF to GDS with the kit's cell layouts
# ----------------------------------------------------------------------------

import os
import sys

import pya

FLOW_HOME = os.environ["FLOW_HOME"]
PDK_ROOT = os.environ["PDK_ROOT"]
PLATFORM = os.path.join(FLOW_HOME, "platforms", "sky130hd")
CELL_GDS = os.path.join(PDK_ROOT, "sky130A", "libs.ref", "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds")

# GDS layer of each routing layer, and the datatypes in use
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN, DRAWING = 16, 20

# Metal fill goes to the kit's fill layers, which the technology file leaves
# unmapped, so that the streamed fill would land on other layers.
FILL_LAYERS = {"met1": (36, 28), "met2": (41, 28), "met3": (34, 28), "met4": (51, 28), "met5": (59, 28)}


def words(name):
    return [word for word in globals().get(name, "").split() if word]


def fail(message):
    print(f"stream_gds: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Reader options
# ----------------------------------------------------------------------------

technology = pya.Technology()
technology.load(os.path.join(PLATFORM, "sky130hd.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# LEF files are named in full, since the technology file's names count from
# the DEF's folder and a missing one only costs the vias, with a warning.
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(PLATFORM, "lef", "sky130_fd_sc_hd.tlef"),
                    os.path.join(PLATFORM, "lef", "sky130_fd_sc_hd_merged.lef")] + [os.path.abspath(lef) for lef in words("lefs")]

layer_map = lefdef.layer_map.to_string().splitlines()
layer_map += [f"{name}.FILL : {layer}/{datatype}" for name, (layer, datatype) in FILL_LAYERS.items()]
lefdef.layer_map = pya.LayerMap.from_string("\n".join(layer_map))

# ----------------------------------------------------------------------------
# Design and cells
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)
if len(layout.top_cells()) != 1:
    fail(f"{def_file} gave {len(layout.top_cells())} top cells")
top = layout.top_cell()

# Fill must lie in the top cell itself, and the reader puts it in a cell of
# its own.
for instance in list(top.each_inst()):
    if instance.cell.name == f"{top.name}_DEF_FILL":
        instance.flatten()

# The DEF leaves each cell empty, and its layout fills it.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for gds_file in [CELL_GDS] + words("cells"):
    layout.read(gds_file, cell_options)

empty = [layout.cell(index).name for index in top.called_cells()
         if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0]
if empty:
    fail(f"{len(empty)} cells have no layout, among them {', '.join(sorted(empty)[:5])}")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The level above reads its wires on the drawing datatype, so each pin shape
# of this level gets a drawing copy that its wires can end on.
for layer in METALS.values():
    pins = top.shapes(layout.layer(layer, PIN))
    if not pins.is_empty():
        top.shapes(layout.layer(layer, DRAWING)).insert(pya.Region(pins))

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
# No timestamps, so that the same layout streams to the same bytes
save_options.gds2_write_timestamps = False
save_options.write_context_info = False
top.write(gds, save_options)
print(f"stream_gds: wrote {gds}, top cell {top.name}, {len(list(top.each_child_cell()))} cell masters")

# ----------------------------------------------------------------------------
# merge_gds.py   macro layouts into the streamed registration engine
# ----------------------------------------------------------------------------

import sys

import pya

# The streamed top holds each kit cell twice over, once from the kit and once
# from the lane's GDS, and each SRAM with its LEF pins added. Reading the
# macro layouts again with overwriting leaves one copy of each cell as drawn.
layout = pya.Layout()
layout.read(top_gds)
top = layout.top_cell()

options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds_file in [word for word in cells.split() if word]:
    layout.read(gds_file, options)

if len(layout.top_cells()) != 1:
    print(f"merge_gds: {len(layout.top_cells())} top cells after the merge")
    sys.exit(1)

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
# No timestamps, so that the same layout streams to the same bytes
save_options.gds2_write_timestamps = False
save_options.write_context_info = False
top.write(gds, save_options)
print(f"merge_gds: wrote {gds}, top cell {top.name}")

import os
import sys

import klayout.db as db

settings = {name: value for name, value in (item.split("=", 1) for item in sys.argv[1:])}

# LAYOUT FROM DEF
# LEF paths count from the DEF's folder, so every LEF is given by its full path here. With a
# relative path the partition's LEF was not found, its placeholder had no size, and the south
# row's mirrored partitions landed below the die. Cells are read as empty placeholders and take
# their GDS below.
technology = db.Technology()
technology.load(settings["lyt"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in settings["lefs"].split()]
lefdef.macro_resolution_mode = 2
layout = db.Layout()
layout.read(settings["def"], options)
top = layout.top_cell()

# CELL AND BLOCK GDS
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in settings["gds"].split():
    layout.read(gds, merge)
top = layout.cell(top.name)

# PIN SHAPES
# The DEF's pins arrive on the pin datatype alone. They are drawn on the metal as well, so that
# a level above finds metal under every pin and its wires do not stop short of it.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        metal = layout.layer(info.layer, 0)
        top.shapes(metal).insert(top.shapes(index))

# EMPTY CELLS
allowed = settings.get("empty", "").split()
empty = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.name not in allowed:
        empty.append(cell.name)
if empty:
    sys.exit("no layout for cells: " + " ".join(sorted(empty)[:20]))

# GDS WRITE
# Timestamps are written as zero, so that the same layout always gives the same bytes. The top's
# sign-off needs the partition's GDS to be the file that the partition's own run judged, and a
# rewrite stamped with the time of day differed from it in its cell headers.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(settings["out"], save)
print(f"Stream: {top.name} with {layout.cells()} cells written to {settings['out']}")

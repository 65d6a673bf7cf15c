# ============================================================================
# gds.py : bank GDS from the final DEF and the kit's cell layouts
# ============================================================================

import os
import sys

import pya

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def fail(message):
    print(f"gds: {message}", file=sys.stderr, flush=True)
    sys.exit(1)

def setting(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} is not set")
    return value

def_file = setting("GDS_DEF")
out_file = setting("GDS_OUT")
map_file = setting("GDS_MAP")
lef_files = setting("GDS_LEFS").split()
cell_gds_files = setting("GDS_CELLS").split()
top_name = setting("GDS_TOP")

for path in [def_file, map_file, *lef_files, *cell_gds_files]:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

cell_layouts = []
for path in cell_gds_files:
    library = pya.Layout()
    library.read(path)
    cell_layouts.append(library)

# ----------------------------------------------------------------------------
# DEF with the cells' own layouts
# ----------------------------------------------------------------------------

# The LEF paths are absolute, so the vias and cells are found wherever
# the DEF lies. Every instance takes the kit's layout of its cell, never
# the LEF's outline.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = map_file
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 2
lefdef.produce_fills = True

layout = pya.Layout()
layout.read(def_file, options)

top = layout.cell(top_name)
if top is None:
    fail(f"the DEF holds no cell {top_name}")

# Each cell that the DEF places must come with a layout of its own.
empty = sorted(
    layout.cell(index).name
    for index in top.each_child_cell()
    if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()
)
if empty:
    fail(f"cells without a layout: {' '.join(empty[:20])}")

# ----------------------------------------------------------------------------
# Pins on the drawing layers
# ----------------------------------------------------------------------------

# The DEF's pins come out on each metal's pin datatype (2). The same
# shapes go on the drawing datatype (0) too, so that the decks see the
# metal that the top level's wires end on.
pin_datatype = 2
drawing_datatype = 0
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != pin_datatype:
        continue
    pins = top.shapes(layout.layer(info))
    drawing = layout.layer(info.layer, drawing_datatype)
    covered = pya.Region(top.shapes(drawing))
    missing = pya.Region(pins) - covered
    if not missing.is_empty():
        top.shapes(drawing).insert(missing)
        copied += missing.count()

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

layout.write(out_file)
print(f"GDS: {out_file}, top cell {top_name}, {len(list(top.each_inst()))} instances, "
      f"{copied} pin shapes added on drawing layers")

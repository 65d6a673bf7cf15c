# ============================================================================
# gds.py : GDS from a final DEF, cell and block layouts
# ============================================================================

import os
import re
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
# A level without hardened blocks sets GDS_BLOCKS empty
if "GDS_BLOCKS" not in os.environ:
    fail("GDS_BLOCKS is not set")
block_gds_files = os.environ["GDS_BLOCKS"].split()
top_name = setting("GDS_TOP")

for path in [def_file, map_file, *lef_files, *cell_gds_files, *block_gds_files]:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# ----------------------------------------------------------------------------
# DEF with the kit's cell layouts
# ----------------------------------------------------------------------------

cell_layouts = []
for path in cell_gds_files:
    library = pya.Layout()
    library.read(path)
    cell_layouts.append(library)

# The LEF paths are absolute, so the vias and cells are found wherever the
# DEF lies. No cell takes its LEF outline: blocks stay empty here and
# are filled from their own GDS below.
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

# ----------------------------------------------------------------------------
# Blocks from their own GDS
# ----------------------------------------------------------------------------

# A block's outline in its GDS (the DEF die area on 189/4) must be the size
# that its LEF gives, or the top's wires end where its pins are not.
outline_layer = pya.LayerInfo(189, 4)

def lef_size(name):
    for path in lef_files:
        with open(path) as lef:
            text = lef.read()
        found = re.search(rf"^MACRO {re.escape(name)}\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S)
        if found:
            return float(found.group(1)), float(found.group(2))
    fail(f"no LEF gives the size of {name}")

# Each block GDS is read into the same layout. A cell that is already
# there keeps its layout, so the standard cells inside a bank are the same
# cells as at the top. The block's own cell is still empty at that point,
# so it is renamed first and its instances are moved to the cell read in.
blocks = []
for path in block_gds_files:
    source = pya.Layout()
    source.read(path)
    names = [source.cell(index).name for index in source.each_top_cell()]
    if len(names) != 1:
        fail(f"{path} has {len(names)} top cells, not one")
    name = names[0]
    placeholder = layout.cell(name)
    if placeholder is None:
        fail(f"the DEF places no {name}, which {path} holds")
    if not (placeholder.is_empty() or placeholder.is_ghost_cell()):
        fail(f"{name} already has a layout before {path} is read")
    placeholder.name = f"{name}__placeholder"

    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(path, merge)
    block = layout.cell(name)
    if block is None or block.is_empty():
        fail(f"{name} from {path} came in empty")

    outline = pya.Region(block.shapes(layout.layer(outline_layer))).bbox()
    if outline.empty():
        fail(f"{name} in {path} has no outline on {outline_layer}")
    width, height = outline.width() * layout.dbu, outline.height() * layout.dbu
    lef_width, lef_height = lef_size(name)
    if abs(width - lef_width) > 0.005 or abs(height - lef_height) > 0.005:
        fail(f"{name} in {path} is {width:.3f} by {height:.3f} um, its LEF {lef_width:.3f} by {lef_height:.3f} um")

    moved = 0
    for parent_index in list(placeholder.each_parent_cell()):
        parent = layout.cell(parent_index)
        for instance in list(parent.each_inst()):
            if instance.cell_index == placeholder.cell_index():
                instance.cell_index = block.cell_index()
                moved += 1
    layout.delete_cell(placeholder.cell_index())
    blocks.append(f"{name} x{moved}")

# Each cell that the DEF places must now have a layout of its own.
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

# The kit's map puts pins on each metal's pin datatype (2). The same shapes
# go on the drawing datatype (0) too, so that the decks see the metal that
# the neighbour's wires end on.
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

# Without time stamps, a rebuild from the same DEF is the same file.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"GDS: {out_file}, top cell {top_name}, {len(list(top.each_inst()))} instances, "
      f"blocks {', '.join(blocks) or 'none'}, {copied} pin shapes added on drawing layers")

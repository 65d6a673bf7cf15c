# ============================================================================
# gds_compare_edit.py : edited copies of a top GDS for the comparison
# ============================================================================

import os
import sys

import pya

# CASE_GDS is read, one edit is made and CASE_OUT is written. The edits:
#   top_moved   one shape of the top cell moved by one database unit
#   top_new     a new cell placed in the top cell
#   bank_added  one shape added inside the bank cell, which may differ
source = os.environ["CASE_GDS"]
target = os.environ["CASE_OUT"]
edit = os.environ["CASE_EDIT"]

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()

if edit == "top_moved":
    for index in layout.layer_indexes():
        shapes = top.shapes(index)
        if not shapes.is_empty():
            shape = next(iter(shapes.each()))
            shape.transform(pya.Trans(1, 0))
            break
    else:
        sys.exit("gds_compare_edit: the top cell has no shape")
elif edit == "top_new":
    cell = layout.create_cell("case_marker")
    cell.shapes(layout.layer(8, 0)).insert(pya.Box(0, 0, 1000, 1000))
    top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans(0, 0)))
elif edit == "bank_added":
    bank = layout.cell("dcache_bank")
    if bank is None:
        sys.exit("gds_compare_edit: no cell dcache_bank")
    bank.shapes(layout.layer(8, 0)).insert(pya.Box(0, 0, 1000, 1000))
else:
    sys.exit(f"gds_compare_edit: unknown edit {edit}")

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"gds_compare_edit: {target}, {edit}")

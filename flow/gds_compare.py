# ============================================================================
# gds_compare.py : cells that differ between two GDS of one block
# ============================================================================

import os
import sys

import pya

def fail(message):
    print(f"FAIL: GDS compare: {message}", flush=True)
    sys.exit(1)

def setting(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} is not set")
    return value

before_file = setting("COMPARE_BEFORE")
after_file = setting("COMPARE_AFTER")
allowed = set(setting("COMPARE_CELLS").split())

for path in [before_file, after_file]:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def top_cell(path):
    layout = pya.Layout()
    layout.read(path)
    tops = [layout.cell(index) for index in layout.each_top_cell()]
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]

before, before_top = top_cell(before_file)
after, after_top = top_cell(after_file)
if before_top.name != after_top.name:
    fail(f"the top cells are {before_top.name} and {after_top.name}")

# ----------------------------------------------------------------------------
# Cell by cell
# ----------------------------------------------------------------------------

# Cells are matched by name, and a cell differs when one of its own shapes,
# instances or layers is in one GDS alone. A child that differs is counted
# in its own cell, not in its parents.
changes = {}
only_before = []
only_after = []
current = [None]

def count(side):
    def handler(shape, property_id):
        changes.setdefault(current[0], [0, 0])[side] += 1
    return handler

def begin_cell(cell_before, cell_after):
    current[0] = (cell_before or cell_after).name

def layer_alone(side):
    def handler(layer):
        changes.setdefault(f"layer {layer}", [0, 0])[side] += 1
    return handler

# Bounding boxes are not compared, since a parent's box grows with a child
# that may differ.
diff = pya.LayoutDiff()
diff.on_begin_cell = begin_cell
diff.on_cell_in_a_only = lambda cell: only_before.append(cell.name)
diff.on_cell_in_b_only = lambda cell: only_after.append(cell.name)
for kind in ["box", "edge", "edge_pair", "instance", "path", "polygon", "text"]:
    setattr(diff, f"on_{kind}_in_a_only", count(0))
    setattr(diff, f"on_{kind}_in_b_only", count(1))
diff.on_layer_in_a_only = layer_alone(0)
diff.on_layer_in_b_only = layer_alone(1)
diff.on_dbu_differs = lambda before_dbu, after_dbu: changes.setdefault("database unit", [1, 1])

# Verbose makes the comparison name each shape that differs, which the
# counts above need.
identical = diff.compare(before_top, after_top, pya.LayoutDiff.Verbose)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# A cell in one GDS alone may only be placed inside a cell that may differ,
# such as a cell master that the new bank uses and the old one did not.
def misplaced(layout, names):
    wrong = []
    for name in names:
        cell = layout.cell(name)
        parents = {layout.cell(index).name for index in cell.each_parent_cell()}
        if not parents or not parents <= allowed:
            wrong.append(f"{name} (in {' '.join(sorted(parents)) or 'no cell'})")
    return wrong

print(f"Before: {before_file}, {before.cells()} cells")
print(f"After:  {after_file}, {after.cells()} cells")
print(f"Cells that may differ: {' '.join(sorted(allowed))}")
print(f"{'Cell':<40} {'Before only':>12} {'After only':>12}")
for name in sorted(changes):
    print(f"{name:<40} {changes[name][0]:>12} {changes[name][1]:>12}")
print(f"Cells in the first GDS alone: {' '.join(sorted(only_before)) or 'none'}")
print(f"Cells in the second GDS alone: {' '.join(sorted(only_after)) or 'none'}")

faults = [f"{name} differs" for name in sorted(changes) if name not in allowed]
faults += [f"{text} is in the first GDS alone" for text in misplaced(before, only_before)]
faults += [f"{text} is in the second GDS alone" for text in misplaced(after, only_after)]
if faults:
    fail(f"{len(faults)} differences outside {' '.join(sorted(allowed))}: {'; '.join(faults[:10])}")
if identical:
    print("PASS: GDS compare: the two GDS hold the same cells and shapes")
else:
    print(f"PASS: GDS compare: {len(changes)} cells differ, all among {' '.join(sorted(allowed))}")

#!/usr/bin/env python3
# ============================================================================
# tm2_strap_close.py : a wide TopMetal2 line beside a strap
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "checks"))

import klayout.db as db
import tm2_spacing

# Arguments: output GDS, then the checker's own layout arguments
output = sys.argv[1]
layout_path = sys.argv[2]
lefs = [sys.argv[i + 1] for i, word in enumerate(sys.argv) if word == "--lef"]
layer_map = next((sys.argv[i + 1] for i, word in enumerate(sys.argv) if word == "--map"), None)

layout, top = tm2_spacing.load(layout_path, lefs, layer_map, "dcache")
metal = db.Region(top.begin_shapes_rec(layout.find_layer(*tm2_spacing.TM2_LAYER)))
metal.merge()

# The longest polygon is a strap. A 6 um line is added 4 um below it over
# 100 um, so the strap and the line are both wider than 5 um.
strap = max(metal.each(), key=lambda polygon: polygon.bbox().width()).bbox()
um = round(1 / layout.dbu)
line = db.Box(strap.left + 100 * um, strap.bottom - 10 * um,
              strap.left + 200 * um, strap.bottom - 4 * um)

result = db.Layout()
result.dbu = layout.dbu
cell = result.create_cell(top.name)
layer = result.layer(*tm2_spacing.TM2_LAYER)
cell.shapes(layer).insert(metal)
cell.shapes(layer).insert(line)
result.write(output)
print(f"tm2_strap_close: 6 um line at {line} below strap {strap}")

#!/usr/bin/env python3
# ============================================================================
# tm2_limits.py : TopMetal2 pairs at the limits of TM2.bR
# ============================================================================

import sys

import klayout.db as db

# Arguments: output GDS, then "within" or "over"
output = sys.argv[1]
side = sys.argv[2]
if side not in ("within", "over"):
    sys.exit(f"tm2_limits: side {side!r} is neither within nor over")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_limits")
layer = layout.layer(134, 0)
nm = 1
um = 1000

# Each pair: width of the wide line, space, and the length that the two
# lines run side by side. Within the rule each stays on the passing side of
# one limit. Over it, one grid step (5 nm) crosses that limit.
step = 5 * nm
pairs = {
    "width": (5 * um, 4 * um, 200 * um),
    "space": (10 * um, 5 * um, 200 * um),
    "run":   (10 * um, 4 * um, 50 * um),
}
if side == "over":
    pairs = {
        "width": (5 * um + step, 4 * um, 200 * um),
        "space": (10 * um, 5 * um - step, 200 * um),
        "run":   (10 * um, 4 * um, 50 * um + step),
    }

# A narrow pair closer than the rule allows for wide lines, which the rule
# leaves alone on either side
x = 0
shapes = top.shapes(layer)
shapes.insert(db.Box(x, 0, x + 300 * um, 2 * um))
shapes.insert(db.Box(x, 4 * um, x + 300 * um, 6 * um))

y = 100 * um
for name, (width, space, run) in pairs.items():
    shapes.insert(db.Box(x, y, x + 300 * um, y + width))
    shapes.insert(db.Box(x, y + width + space, x + run, y + width + space + 2 * um))
    y += 100 * um

layout.write(output)
print(f"tm2_limits: {side}, {len(pairs)} pairs and one narrow pair")

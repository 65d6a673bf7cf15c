# ============================================================================
# mask_cell_moved.py : one standard cell of a layout moved by a site
# ============================================================================

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
for inst in top.each_inst():
    if not layout.cell(inst.cell_index).name.startswith("VIA_"):
        inst.transform(db.Trans(480, 0))
        break
else:
    sys.exit("case: no cell placement found to move")
layout.write(target)

# ============================================================================
# mask_changes.py : GDS layers whose shapes differ between two releases
# ============================================================================

"""Compares two GDS files cell by cell, without flattening.

Every cell of either file is matched by name. A layer has changed where a
cell holds other shapes on it, and the placements of every cell must be
the same, since a change in metal keeps every cell in its place. The
result names each changed layer with the cells that changed it, and ends
with one line that a manifest quotes.
"""

import hashlib
import sys

import klayout.db as db

# Layer names of the IHP SG13G2 kit for the drawing data types
NAMES = {
    (1, 0): "Activ", (5, 0): "GatPoly", (6, 0): "Cont", (8, 0): "Metal1", (19, 0): "Via1",
    (10, 0): "Metal2", (29, 0): "Via2", (30, 0): "Metal3", (49, 0): "Via3", (50, 0): "Metal4",
    (66, 0): "Via4", (67, 0): "Metal5", (125, 0): "TopVia1", (126, 0): "TopMetal1",
    (133, 0): "TopVia2", (134, 0): "TopMetal2",
}
METAL = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}


def layer_name(info):
    return NAMES.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


def digest(cell, layer):
    shapes = sorted(str(shape) for shape in cell.shapes(layer).each())
    return hashlib.sha256("\n".join(shapes).encode()).hexdigest(), len(shapes)


# The router's vias are cells of their own (VIA_Via2_YX and the like), so
# a changed via shows as a changed placement of such a cell.
def is_via(name):
    return name.startswith("VIA_")


def placements(cell, layout, vias):
    items = sorted(f"{layout.cell(inst.cell_index).name} {inst.trans} {inst.na} {inst.nb}"
                   for inst in cell.each_inst() if is_via(layout.cell(inst.cell_index).name) == vias)
    return items


def main():
    base_path, new_path, out_path = sys.argv[1:4]
    base, new = db.Layout(), db.Layout()
    base.read(base_path)
    new.read(new_path)

    base_cells = {cell.name: cell for cell in base.each_cell()}
    new_cells = {cell.name: cell for cell in new.each_cell()}
    lines = []
    failures = 0
    only = sorted(name for name in set(base_cells) ^ set(new_cells) if not is_via(name))
    if only:
        failures += 1
        lines.append(f"FAIL  cells: {len(only)} cells in one file only, {only[:4]}")

    common = sorted(name for name in set(base_cells) & set(new_cells) if not is_via(name))
    moved = [name for name in common
             if placements(base_cells[name], base, False) != placements(new_cells[name], new, False)]
    if moved:
        failures += 1
        lines.append(f"FAIL  placements: cells placed differently in {moved[:4]}")

    layers = {}
    for layout in (base, new):
        for index in layout.layer_indexes():
            layers[str(layout.get_info(index))] = layout.get_info(index)
    changed = {}
    for key, info in sorted(layers.items()):
        base_index = base.find_layer(info)
        new_index = new.find_layer(info)
        for name in common:
            old = digest(base_cells[name], base_index) if base_index is not None else ("", 0)
            now = digest(new_cells[name], new_index) if new_index is not None else ("", 0)
            if old != now:
                changed.setdefault(layer_name(info), []).append(f"{name} ({old[1]} to {now[1]} shapes)")

    for name in common:
        old = placements(base_cells[name], base, True)
        now = placements(new_cells[name], new, True)
        if old != now:
            kinds = sorted({item.split()[0].split("_")[1] for item in set(old) ^ set(now)})
            for kind in kinds:
                changed.setdefault(kind, []).append(f"{name} (vias {len(old)} to {len(now)})")

    for name, cells in sorted(changed.items()):
        lines.append(f"changed  {name:10s} in {', '.join(cells)}")
    base_layers = sorted(name for name in changed if name not in METAL)
    if base_layers:
        failures += 1
        lines.append(f"FAIL  base layers: {', '.join(base_layers)} changed")
    lines.append(f"masks changed: {' '.join(sorted(changed)) or 'none'}"
                 f", {len(common)} cells compared, base layers {'changed' if base_layers else 'unchanged'}")

    with open(out_path, "w") as out:
        out.write(f"# Layers whose shapes differ from {base_path}, written by checks/mask_changes.py\n")
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


main()

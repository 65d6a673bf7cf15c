#!/usr/bin/env python3
# ============================================================================
# tm2_spacing.py : TopMetal2 space beside wide lines (TM2.bR)
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# Rule
# ----------------------------------------------------------------------------

# TM2.bR of the SG13G2 layout rules: 5.0 um between TopMetal2 lines where
# one of them is wider than 5.0 um and they run side by side for more than
# 50.0 um.
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

# TopMetal2 drawing in the kit's stream numbers
TM2_LAYER = (134, 0)


def fail(message):
    print(f"FAIL: TM2.bR: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def load(path, lefs, layer_map, top_name=None):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.lower().endswith(".def"):
        if not layer_map or not os.path.isfile(layer_map):
            fail(f"a DEF needs the layer map, and {layer_map!r} is missing")
        for lef in lefs:
            if not os.path.isfile(lef):
                fail(f"{lef} is missing")
        config = db.LEFDEFReaderConfiguration()
        config.map_file = layer_map
        # LEF paths would count from the DEF's folder.
        config.lef_files = [os.path.abspath(lef) for lef in lefs]
        config.read_lef_with_def = False
        options.lefdef_config = config
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail(f"{path} not read: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"{path} has no cell {top_name}")
        return layout, top
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        names = ", ".join(cell.name for cell in top_cells)
        fail(f"{path} has {len(top_cells)} top cells ({names})")
    return layout, top_cells[0]


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check(layout, top):
    layer = layout.find_layer(*TM2_LAYER)
    if layer is None:
        fail(f"no TopMetal2 layer {TM2_LAYER[0]}/{TM2_LAYER[1]} in the layout")
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        fail("no TopMetal2 shape in the layout")

    dbu = layout.dbu
    wide = round(WIDE_UM / dbu)
    space = round(SPACE_UM / dbu)
    run = round(RUN_UM / dbu)

    # Parts wider than 5 um are what survives an opening by just over half
    # that width. Widths come on the 5 nm grid, so 1 nm over half keeps
    # 5.005 um and drops 5.000 um.
    half = wide // 2 + 1
    wide_parts = metal.sized(-half).sized(half) & metal

    # Every space under 5 um whose edges face each other over more than
    # 50 um, within a polygon (a notch) or between two.
    candidates = metal.space_check(space, False, db.Metrics.Projection,
                                   None, run + 1, None)

    # A pair counts where one of its edges lies on a wide part.
    touch = wide_parts.sized(1)
    faults = []
    for pair in candidates.each():
        for edge in (pair.first, pair.second):
            on_wide = db.Edges([edge]).inside_part(touch)
            if on_wide.length() > run:
                faults.append(pair)
                break
    return metal, wide_parts, candidates, faults


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="GDS, OASIS or DEF of the final layout")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF read with a DEF, technology first")
    parser.add_argument("--map", help="layer map read with a DEF")
    parser.add_argument("--top", help="cell to check, by default the only top cell")
    parser.add_argument("--report", help="text report of each fault")
    arguments = parser.parse_args()

    layout, top = load(arguments.layout, arguments.lef, arguments.map, arguments.top)
    metal, wide_parts, candidates, faults = check(layout, top)
    dbu = layout.dbu

    print(f"TopMetal2 spacing of {top.name}, from {arguments.layout}")
    print(f"  {'merged TopMetal2 polygons':<40} {metal.count():>8}")
    print(f"  {'parts wider than 5 um':<40} {wide_parts.count():>8}")
    print(f"  {'spaces under 5 um over 50 um':<40} {candidates.count():>8}")
    print(f"  {'of them beside a wide part':<40} {len(faults):>8}")

    lines = []
    for pair in faults:
        box = pair.bbox()
        lines.append(f"space {pair.distance() * dbu:7.3f} um  at "
                     f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
                     f"({box.right * dbu:.3f}, {box.top * dbu:.3f})")
    for line in lines[:10]:
        print("  " + line)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + ("\n" if lines else ""))

    if faults:
        print(f"FAIL: TM2.bR: {len(faults)} spaces under {SPACE_UM} um "
              f"beside lines wider than {WIDE_UM} um")
        sys.exit(1)
    print(f"PASS: TM2.bR: no space under {SPACE_UM} um beside a line wider "
          f"than {WIDE_UM} um over {RUN_UM} um, {metal.count()} polygons")


if __name__ == "__main__":
    main()

# ============================================================================
# metal_held_wire_moved.py : one untouched net's wire moved by a track
# ============================================================================

import sys

source, target, touched_path = sys.argv[1:4]
touched = {line.strip().replace("\\", "") for line in open(touched_path) if line.strip()}
moved = False
with open(source) as file, open(target, "w") as out:
    inside = False
    name = None
    for line in file:
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        elif inside and line.lstrip().startswith("- "):
            name = line.split()[1].replace("\\", "")
        elif inside and not moved and name not in touched and "NEW Metal3 (" in line:
            parts = line.split("(", 1)
            x = parts[1].split()[0]
            line = parts[0] + "( " + str(int(x) + 480) + parts[1][len(" " + x):]
            moved = True
        out.write(line)
if not moved:
    sys.exit("case: no held Metal3 wire found to move")

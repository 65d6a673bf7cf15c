# ============================================================================
# eco_design.py : design description of the patched copy
# ============================================================================

import json
import sys
from pathlib import Path

# The copy's own description names its files from the copy's root, and
# sign-off reads them from the project's root, so each path gains the
# copy's folder. The specification is the project's own.
source, folder, target = sys.argv[1:]
with open(source) as file:
    design = json.load(file)

# A module that the patch adds must be in the copy's description too.
listed = set(design["files"])
missing = sorted(
    str(path.relative_to(folder))
    for path in Path(folder).glob("rtl/*/*.sv")
    if path.parts[-2] in ("bank", "lib") and str(path.relative_to(folder)) not in listed
)
if missing:
    sys.exit(f"eco_design.py: {source} does not list {', '.join(missing)}")


def moved(paths):
    return [f"{folder}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design.get("inc", []))
bench = design["bench"]
bench["files"] = moved(bench["files"])
bench["inc"] = moved(bench.get("inc", []))
bench["data"] = moved(bench.get("data", []))
design["model"] = f"{folder}/{design['model']}"
design["flow"]["config"] = "flow/eco.mk"

with open(target, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")

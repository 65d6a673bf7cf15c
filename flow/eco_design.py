# ============================================================================
# eco_design.py : design description of a patched source copy
# ============================================================================

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design JSON of the patched copy")
parser.add_argument("folder", help="the patched copy, as seen from the repository's root")
parser.add_argument("output", help="design JSON to write")
parser.add_argument("--covers", nargs="+", default=[],
                    help="folders of the copy whose every .sv file the design must list")
arguments = parser.parse_args()

def fail(message):
    print(f"eco_design: {message}", file=sys.stderr)
    sys.exit(1)

with open(arguments.design) as stream:
    design = json.load(stream)

# ----------------------------------------------------------------------------
# Paths into the copy
# ----------------------------------------------------------------------------

# RTL, bench and reference model come from the copy. The specification,
# the flow and the constraints stay those of the repository.
def moved(path):
    target = os.path.join(arguments.folder, path)
    if not os.path.exists(target):
        fail(f"{arguments.design} names {path}, which the copy does not hold")
    return target

bench = design.get("bench")
if bench is None:
    fail(f"{arguments.design} has no bench")
for owner, key in [(design, "files"), (design, "inc"), (bench, "files"), (bench, "inc"), (bench, "data")]:
    if owner.get(key) is None:
        continue
    owner[key] = [moved(path) for path in owner[key]]
if design.get("model"):
    design["model"] = moved(design["model"])

# A source file that the patch adds must also be listed, or the sign-off
# command would read the design without it.
listed = set(design["files"])
for folder in arguments.covers:
    for root, _, names in os.walk(os.path.join(arguments.folder, folder)):
        for name in sorted(names):
            path = os.path.join(root, name)
            if name.endswith(".sv") and path not in listed:
                fail(f"{arguments.design} does not list {os.path.relpath(path, arguments.folder)}")

with open(arguments.output, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"eco_design: {arguments.output}, {len(design['files'])} RTL files and "
      f"{len(bench['files'])} bench files from {arguments.folder}")

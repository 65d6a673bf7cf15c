#!/usr/bin/env python3
# ============================================================================
# frozen_except.py : ECO's moved and removed cells into the frozen table
# ============================================================================

import re
import sys

changes_path, config_path = sys.argv[1:3]

# Removed and moved cells of the ECO's change list
removed = []
moved = []
with open(changes_path) as changes:
    for line in changes:
        words = line.split()
        if not words:
            continue
        if words[0] == "removed":
            removed.append(words[-1].replace("\\", ""))
        elif words[0] == "moved":
            moved.append(words[-1].replace("\\", ""))
        elif words[0] not in ("added", "resized"):
            sys.exit(f"frozen_except.py: unread line in {changes_path}: {line.strip()}")

moved = [name for name in moved if name not in removed]


def rows(names):
    quoted = [f'"{name}"' for name in sorted(set(names))]
    lines = []
    for start in range(0, len(quoted), 6):
        lines.append("    " + ", ".join(quoted[start:start + 6]) + ",")
    return lines


block = ["except = ["]
block.append("    # Removed")
block.extend(rows(removed))
block.append("    # Moved")
block.extend(rows(moved))
block[-1] = block[-1].rstrip(",")
block.append("]")

# The list stands between the two marker lines of the configuration
config = open(config_path).read()
pattern = re.compile(r"(# except: written by flow/frozen_except\.py\n).*?(\n# except: end)", re.S)
if not pattern.search(config):
    sys.exit(f"frozen_except.py: {config_path} has no except markers")
config = pattern.sub(lambda match: match.group(1) + "\n".join(block) + match.group(2), config)
open(config_path, "w").write(config)
print(f"frozen_except.py: {len(set(removed))} removed and {len(set(moved))} moved cells listed")

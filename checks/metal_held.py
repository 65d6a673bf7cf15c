# ============================================================================
# metal_held.py : a change in metal held every untouched wire
# ============================================================================

import sys


def sections(path):
    """Every line of a DEF outside NETS, and each net's lines by name."""
    other, nets = [], {}
    name = None
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                inside = False
                continue
            if inside:
                if line.lstrip().startswith("- "):
                    name = line.split()[1].replace("\\", "")
                    nets[name] = []
                nets[name].append(line)
            else:
                other.append(line)
    if not nets:
        sys.exit(f"FAIL  held: {path} has no nets")
    return other, nets


base_path, final_path, touched_path = sys.argv[1:4]
base_other, base_nets = sections(base_path)
final_other, final_nets = sections(final_path)
touched = {line.strip().replace("\\", "") for line in open(touched_path) if line.strip()}

failures = 0
changed_other = [line for line in set(base_other) ^ set(final_other)]
if changed_other:
    failures += 1
    print(f"FAIL  sections: {len(changed_other)} lines outside NETS differ, {changed_other[:2]}")
else:
    print("pass  sections: every line outside NETS is the base's")

moved = [name for name in base_nets if name not in touched and base_nets[name] != final_nets.get(name)]
added = [name for name in final_nets if name not in base_nets and name not in touched]
if moved or added:
    failures += 1
    print(f"FAIL  held: {len(moved)} untouched nets differ {moved[:4]}, {len(added)} untouched nets added {added[:4]}")
else:
    held = len(base_nets) - len(touched & set(base_nets))
    print(f"pass  held: {held} untouched nets as in the base, {len(touched)} touched")

sys.exit(1 if failures else 0)

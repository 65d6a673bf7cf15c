# ============================================================================
# metal_splice.py : touched nets' routes into the base layout's DEF
# ============================================================================

import sys


def read_def(path):
    head, nets, order, tail = [], {}, [], []
    part = head
    name = None
    with open(path) as file:
        for line in file:
            if line.startswith("NETS "):
                head.append(None)
                part = "nets"
                continue
            if line.startswith("END NETS"):
                part = tail
                tail.append(line)
                continue
            if part == "nets":
                if line.lstrip().startswith("- "):
                    name = line.split()[1].replace("\\", "")
                    nets[name] = [line]
                    order.append(name)
                else:
                    nets[name].append(line)
            else:
                part.append(line)
    if None not in head:
        sys.exit(f"splice: {path} has no NETS section")
    return head, nets, order, tail


def main():
    base_path, routed_path, touched_path, out_path = sys.argv[1:5]
    head, nets, order, tail = read_def(base_path)
    _, routed, routed_order, _ = read_def(routed_path)
    touched = [line.strip().replace("\\", "") for line in open(touched_path) if line.strip()]

    missing = [name for name in touched if name not in routed]
    if missing:
        sys.exit(f"splice: {len(missing)} touched nets are not routed, {missing[:5]}")

    replaced = 0
    for name in touched:
        if name in nets:
            nets[name] = routed[name]
            replaced += 1
    added = [name for name in routed_order if name in touched and name not in nets]
    for name in added:
        nets[name] = routed[name]
        order.append(name)

    with open(out_path, "w") as out:
        for line in head:
            if line is None:
                out.write(f"NETS {len(order)} ;\n")
                for name in order:
                    out.writelines(nets[name])
            else:
                out.write(line)
        out.writelines(tail)
    print(f"Splice: {replaced} nets rerouted, {len(added)} added, {len(order) - replaced - len(added)} held")


main()

# ============================================================================
# tag_loop.py : setup slack of the tag write data, base against change
# ============================================================================

import sys

BITS = [16, 23, 24, 25, 26, 27, 28]


def slacks(path):
    found = {}
    with open(path) as file:
        for line in file:
            check, slack, endpoint = line.split(maxsplit=2)
            if check == "setup":
                found[endpoint.strip()] = float(slack)
    return found


base, change = slacks(sys.argv[1]), slacks(sys.argv[2])
print(f"{'endpoint':40s} {'base_ns':>9s} {'change_ns':>10s}")
worst = None
for bit in BITS:
    for endpoint in (f"u_tag0.u_macro/B_DIN[{bit}]", f"u_tag1.u_macro/B_DIN[{bit}]",
                     f"u_tag_pipe.f1_entry[{bit}]$_DFF_P_/D"):
        if endpoint not in base or endpoint not in change:
            sys.exit(f"tag loop: {endpoint} is not timed in both layouts")
        print(f"{endpoint:40s} {base[endpoint]:9.3f} {change[endpoint]:10.3f}")
        worst = change[endpoint] if worst is None else min(worst, change[endpoint])
print(f"worst slack of the tag write data in the change: {worst:.3f} ns")

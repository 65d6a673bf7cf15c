# ============================================================================
# raise_bound.py : writes of a reserved entry until its count ends it
# ============================================================================

"""Exhaustive search over the writes of one reserved tag entry.

Each cycle the bank's decision either writes the entry through the write
path, whose value the forwarding registers pass to the next two decisions
(F), writes it through the rewrite path, which they do not see (B),
rewrites it as it stands without a raise (Z, a rule under which flush
rewrites would not raise), or leaves it alone (N). A write at edge n is
seen by the SRAM read of a decision at edge n + 3 and later. A raising
write stores one above the value that its decision saw. The search gives
the largest number of raising writes that a sequence can make while every
decision still sees the line reserved, with the levels 0 to CAP - 1 for
the counts and CAP for the ended reservation.
"""

import sys

sys.setrecursionlimit(100000)


def step(state, action, cap):
    last, last_value, before, before_value, sram = state
    if last == "F":
        seen = last_value
    elif before == "F":
        seen = before_value
    else:
        seen = sram
    if action in "FB":
        value = min(seen + 1, cap)
    elif action == "Z":
        value = seen
    else:
        value = 0
    next_sram = before_value if before != "N" else sram
    counted = 1 if action in "FB" and seen < cap else 0
    return (action, value, last, last_value, next_sram), counted


def longest(state, cap, actions, memo, path):
    """Most raising writes from a state; None on a cycle that raises."""
    if state in memo:
        return memo[state]
    if state in path:
        return -1
    path.add(state)
    best = 0
    for action in actions:
        following, counted = step(state, action, cap)
        rest = longest(following, cap, actions, memo, path)
        if rest is None or (rest == -1 and counted):
            best = None
            break
        if rest == -1:
            continue
        best = max(best, rest + counted)
    path.discard(state)
    memo[state] = best
    return best


def bound(cap, actions):
    return longest(("N", 0, "N", 0, 0), cap, actions, {}, set())


def main():
    failures = 0
    for cap in list(range(1, 9)) + [64]:
        found = bound(cap, "FBN")
        status = "pass" if found == 3 * cap else "FAIL"
        failures += status == "FAIL"
        print(f"{status}  raise: levels {cap}, at most {found} raising writes, bound 3 x {cap} = {3 * cap}")
    # Without a raise at every rewrite the count can stall: the search must
    # find a cycle of lost raises.
    stalled = bound(3, "FBZN") is None
    print(f"{'pass' if stalled else 'FAIL'}  rewrite without raise: raises lost without end {stalled}")
    failures += not stalled
    print("All raise bounds hold" if failures == 0 else f"{failures} raise bounds failed")
    sys.exit(1 if failures else 0)


main()

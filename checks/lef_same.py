# ============================================================================
# lef_same.py : two abstracts with the same pins and the same rest
# ============================================================================

import re
import sys

# The pins may come in another order: a layout read from DEF lists its
# supply pins first.
PIN = re.compile(r"  PIN (\S+)\n.*?  END \1\n", re.S)


def parts(path):
    text = open(path).read()
    pins = {match.group(1): match.group(0) for match in PIN.finditer(text)}
    if not pins:
        sys.exit(f"Abstract: {path} has no pins")
    return pins, PIN.sub("", text)


new_pins, new_rest = parts(sys.argv[1])
old_pins, old_rest = parts(sys.argv[2])
differ = sorted(name for name in set(new_pins) | set(old_pins) if new_pins.get(name) != old_pins.get(name))
if differ or new_rest != old_rest:
    print(f"Abstract: differs from the base release's, {len(differ)} pins {differ[:5]}, "
          f"rest {'equal' if new_rest == old_rest else 'different'}")
    sys.exit(1)
print(f"Abstract: equal to the base release's, {len(new_pins)} pins in any order")

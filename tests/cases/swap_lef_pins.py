"""Writes a copy of a LEF abstract with the shapes of two pins exchanged, for the pin comparison's
negative run.

usage: swap_lef_pins.py LEF OUT FIRST SECOND
"""

import re
import sys

lef_path, out_path, first, second = sys.argv[1:5]
lef = open(lef_path).read()


def body(name):
    match = re.search(rf"\n  PIN {re.escape(name)}\n(.*?)\n  END {re.escape(name)}", lef, re.S)
    if not match:
        sys.exit(f"no pin {name} in {lef_path}")
    return match


first_match, second_match = body(first), body(second)
ports_first = re.search(r"    PORT\n.*?\n    END", first_match[1], re.S)[0]
ports_second = re.search(r"    PORT\n.*?\n    END", second_match[1], re.S)[0]
swapped = {first: first_match[1].replace(ports_first, ports_second),
           second: second_match[1].replace(ports_second, ports_first)}
for name, text in swapped.items():
    lef = lef.replace(body(name)[0], f"\n  PIN {name}\n{text}\n  END {name}")
open(out_path, "w").write(lef)

"""Writes the memory BIST description of a netlist: the macros in BIST order and the TAP access."""

import json
import re
import sys

ORDER = ["u_dir0", "u_dir1", "u_dir2", "u_dir3", "u_tag0", "u_tag1", "u_tag2", "u_tag3", "u_repl", "u_pay0", "u_pay1", "u_pay2"]

text = open(sys.argv[1]).read()
found = {}
for master, name in re.findall(r"^\s*(fake\w+)\s+\\?(\S+)", text, re.M):
    wrapper = re.match(r"(u_\w+?)[./]", name)
    if wrapper:
        found[wrapper[1]] = {"instance": name, "macro": master}
missing = [name for name in ORDER if name not in found]
if missing:
    sys.exit(f"macros missing from the netlist: {missing}")

description = {
    "algorithm": "March C-: w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0",
    "backgrounds": ["solid", "checkerboard"],
    "clock": "core_clk",
    "tap": {"ir_length": 4, "idcode": "0x0D150001", "bist_ctrl": "0x2", "bist_status": "0x3", "bypass": "0xF",
            "status_bits": {"done": 0, "pass": 1, "fail": "2 + macro", "first_fail_address": "14 + 8 * macro, 8 bits"}},
    "cycles_limit": 40000,
    "macros": [dict(order=index, wrapper=name, **found[name]) for index, name in enumerate(ORDER)],
}
json.dump(description, sys.stdout, indent=2)
print()

"""Writes the memory BIST description of a netlist: the macros in BIST order, the TAP instructions and
data registers as the TAP's RTL has them, the sequence that runs the test and the results it gives.

usage: bist_description.py NETLIST TAP_RTL BIST_LOG
"""

import json
import os
import re
import sys

ORDER = ["u_dir0", "u_dir1", "u_dir2", "u_dir3", "u_tag0", "u_tag1", "u_tag2", "u_tag3", "u_repl", "u_pay0", "u_pay1", "u_pay2"]
ALGORITHM = "March C-: w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0"
TCK_PERIOD_NS = 20.0
CORE_PERIOD_NS = 1.111
CYCLE_LIMIT = 40000
EXAMPLE_MACRO = "u_tag1"
EXAMPLE_ADDRESS = 0x5A

netlist_path, tap_path, log_path = sys.argv[1:4]

# macros of the netlist
text = open(netlist_path).read()
found = {}
for master, name in re.findall(r"^\s*(fake\w+)\s+\\?(\S+)", text, re.M):
    wrapper = re.match(r"(u_\w+?)[./]", name)
    if wrapper:
        found[wrapper[1]] = {"instance": name, "macro": master}
missing = [name for name in ORDER if name not in found]
if missing:
    sys.exit(f"macros missing from the netlist: {missing}")

# instruction codes, lengths and the status layout from the TAP's RTL
tap = open(tap_path).read()


def parameter(name):
    match = re.search(rf"localparam\s+(?:logic\s*\[\d+:0\]|int)\s+{name}\s*=\s*(?:\d+'h)?([0-9A-Fa-f_]+);", tap)
    if not match:
        sys.exit(f"{tap_path} has no parameter {name}")
    value = match[1].replace("_", "")
    return int(value, 16) if "'h" in match[0] else int(value)


def width(port):
    match = re.search(rf"input\s+logic\s*\[(\d+):0\]\s+{port}\b", tap)
    if not match:
        sys.exit(f"{tap_path} has no input {port}")
    return int(match[1]) + 1


codes = {name: parameter(name) for name in ("IDCODE", "BIST_CTRL", "BIST_STATUS")}
idcode = parameter("IDCODE_VALUE")
status_bits = parameter("DR_BITS")
ir_capture = re.search(r"instruction_shift <= 4'b([01]+);", tap)[1]
if "{bist_fail_address, bist_fail, bist_pass, 1'b1}" not in tap:
    sys.exit(f"the BIST_STATUS capture in {tap_path} is not the layout this script describes")
fail_bits = width("bist_fail")
address_bits = width("bist_fail_address")
if fail_bits != len(ORDER) or 2 + fail_bits + address_bits != status_bits:
    sys.exit(f"BIST_STATUS in {tap_path} does not hold done, pass, {len(ORDER)} fail bits and their addresses")
address_width = address_bits // fail_bits


def status(fail_macro=None, address=0):
    value = 1
    if fail_macro is None:
        value |= 1 << 1
    else:
        index = ORDER.index(fail_macro)
        value |= 1 << (2 + index)
        value |= address << (2 + fail_bits + address_width * index)
    return f"0x{value:0{(status_bits + 3) // 4}X}"


# run length, measured on this netlist by the memory test, or the reason it is missing
cycles = {"limit": CYCLE_LIMIT}
files = os.path.join(os.path.dirname(log_path), "files.f")
simulated = []
if os.path.exists(files):
    simulated = [os.path.realpath(line.strip()) for line in open(files) if line.strip().endswith(".v")]
if os.path.exists(log_path) and os.path.realpath(netlist_path) in simulated:
    log = open(log_path).read()
    figure = re.search(r"^FIGURE bist_cycles (\d+)", log, re.M)
    if not figure or "BIST PASS" not in log:
        sys.exit(f"{log_path} holds no passing run")
    cycles["measured"] = int(figure[1])
    cycles["source"] = f"make check-bist-netlist on {netlist_path} ({log_path})"
else:
    print(f"warning: no memory test log of {netlist_path}; the run length is not measured", file=sys.stderr)
    cycles["measured"] = None
    cycles["source"] = (f"not measured on this netlist: make check-bist-netlist DFT_NETLIST={netlist_path} "
                        "measures it. The interface document gives about 5,400 core cycles for the RTL.")
cycles["counted"] = ("core cycles from the Update-DR that starts the run to the Capture-DR that first reads done; "
                     "the synchronizers both ways and the final zeroing of the arrays are included, and done is "
                     f"polled every {7 * TCK_PERIOD_NS / CORE_PERIOD_NS:.0f} core cycles")


def ir_scan(code):
    tdi = "".join(str((code >> bit) & 1) for bit in range(4))
    return {"tms": "1100" + "0001" + "10", "tdi": "0000" + tdi + "00"}


def dr_scan(bits, value=0):
    tdi = "".join(str((value >> bit) & 1) for bit in range(bits))
    return {"tms": "100" + "0" * (bits - 1) + "1" + "10", "tdi": "000" + tdi + "00"}


sequence = [
    {"step": "reset the TAP: tap_trst_n low, or five tck cycles with tms high, then one with tms low to Run-Test/Idle",
     "tms": "111110", "tdi": "000000"},
    {"step": "select BIST_CTRL", **ir_scan(codes["BIST_CTRL"])},
    {"step": "shift a 1 into BIST_CTRL; its Update-DR starts the run", **dr_scan(1, 1)},
    {"step": "select BIST_STATUS", **ir_scan(codes["BIST_STATUS"])},
    {"step": "poll: shift the first two bits of BIST_STATUS until bit 0 (done) reads 1", **dr_scan(2)},
    {"step": f"read all {status_bits} bits of BIST_STATUS, bit 0 first on tap_tdo", **dr_scan(status_bits)},
]

description = {
    "netlist": netlist_path,
    "algorithm": ALGORITHM,
    "backgrounds": ["solid", "checkerboard"],
    "clock": "core_clk",
    "tap": {
        "standard": "IEEE 1149.1, tdi and tms sampled on the rising edge of tap_tck, tdo driven on the falling edge",
        "ir_length": 4,
        "ir_capture": f"0b{ir_capture}",
        "reset_instruction": "IDCODE",
        "instructions": [
            {"name": "IDCODE", "code": f"0x{codes['IDCODE']:X}", "length": 32},
            {"name": "BIST_CTRL", "code": f"0x{codes['BIST_CTRL']:X}", "length": 1},
            {"name": "BIST_STATUS", "code": f"0x{codes['BIST_STATUS']:X}", "length": status_bits},
            {"name": "BYPASS", "code": "0xF", "length": 1, "note": "every other code selects it too"},
        ],
    },
    "registers": {
        "IDCODE": {"value": f"0x{idcode:08X}", "fields": {
            "[31:28] version": (idcode >> 28) & 0xF,
            "[27:12] part number": f"0x{(idcode >> 12) & 0xFFFF:04X}",
            "[11:1] manufacturer": (idcode >> 1) & 0x7FF,
            "[0]": idcode & 1}},
        "BIST_CTRL": {"fields": {"[0] start": "Update-DR with 1 starts a run"}},
        "BIST_STATUS": {
            "fields": {
                "[0] done": "1 once the run has ended",
                "[1] pass": "1 when done and no macro failed",
                f"[{1 + fail_bits}:2] fail": "one bit for each macro, in the order of macros",
                f"[{status_bits - 1}:{2 + fail_bits}] first failing address":
                    f"{address_width} bits for each macro, macro m at [{2 + fail_bits} + {address_width} * m "
                    f"+: {address_width}]; the register files use the low 6 bits",
            },
            "note": "reads all zero while a run is going on, while the start request or its acknowledge is "
                    "in flight, and after a TAP reset",
        },
    },
    "sequence": sequence,
    "cycles": cycles,
    "results": {
        "good": {"BIST_STATUS": status(), "meaning": "done and pass set, no fail bit"},
        "failing": {
            "meaning": "done set, pass clear, the fail bit of each failing macro set, and its first failing "
                       "address in its field",
            "example": {"macro": EXAMPLE_MACRO, "first_address": f"0x{EXAMPLE_ADDRESS:02X}",
                        "BIST_STATUS": status(EXAMPLE_MACRO, EXAMPLE_ADDRESS)},
        },
    },
    "side_effects": "the pipeline stops issuing for the run and the arrays are zeroed at its end, so BIST is run "
                    "at boot or with the boards' caches flushed",
    "macros": [dict(order=index, wrapper=name, **found[name]) for index, name in enumerate(ORDER)],
}
json.dump(description, sys.stdout, indent=2)
print()

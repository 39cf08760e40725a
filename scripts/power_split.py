#!/usr/bin/env python3
# python3 scripts/power_split.py RUN_FOLDER LIMITS_TOML
import csv
import json
import os
import re
import sys
import tomllib

# the instance table sums to within this of the report's power_mw, or the split is refused
TOLERANCE_MW = 0.01

if len(sys.argv) != 3:
    sys.exit("usage: power_split.py RUN_FOLDER LIMITS_TOML")
run, limits_path = sys.argv[1:]
report_path = os.path.join(run, "report.json")
table_path = os.path.join(run, "power", "instances.tsv")
netlist_path = os.path.join(run, "layout", "final.v")
for path in (report_path, table_path, netlist_path, limits_path):
    if not os.path.isfile(path):
        print(f"FAIL: {path} is missing")
        sys.exit(1)

# report figures
figures = json.load(open(report_path)).get("figures", {})
group_keys = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
missing = [key for key in group_keys if not isinstance(figures.get(key), (int, float))]
if missing:
    print(f"FAIL: {report_path} lacks {', '.join(missing)}")
    sys.exit(1)
with open(limits_path, "rb") as stream:
    macro_mw = tomllib.load(stream).get("power", {}).get("macro_mw", {})

# The clock tree is found by walking back from every clock pin through buffers, inverters and clock
# gates in the routed netlist. Names alone miss cells: the clock tree stage calls its buffers clkbuf_*
# and the flow calls the macro clock buffers clock_macro_*, but the inverter that synthesis puts on
# the test clock has an ordinary synthesized name.
clock_pin = re.compile(r"[rw]?clk$", re.I)
buffer_pattern = re.compile(r"(BUF|HB|INV|CKINV)")
statement_pattern = re.compile(r"\s*(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)")
text = open(netlist_path).read()
text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
drivers = {}
clock_nets = set()
for statement in text.split(";"):
    match = statement_pattern.match(statement)
    if not match or match[1] in ("module", "input", "output", "inout", "wire"):
        continue
    master, name, body = match.groups()
    name = name.lstrip("\\")
    pins = dict(pin_pattern.findall(body))
    if buffer_pattern.match(master) and "Y" in pins:
        drivers[pins["Y"]] = (name, pins.get("A"), False)
    elif master.startswith("ICG") and "GCLK" in pins:
        drivers[pins["GCLK"]] = (name, pins.get("CLK"), True)
    clock_nets.update(net for pin, net in pins.items() if clock_pin.match(pin) and net)
clock_cells = set()
visited = set()
pending = list(clock_nets)
while pending:
    net = pending.pop()
    if net not in drivers or drivers[net][0] in visited:
        continue
    name, source, is_gate = drivers[net]
    visited.add(name)
    if not is_gate:
        clock_cells.add(name)
    if source:
        pending.append(source)


def group_of(name, master):
    if master in macro_mw:
        return "macros"
    if master.startswith("ICG"):
        return "clock gates"
    if name in clock_cells:
        return "clock tree"
    if re.match(r"(DFF|SDF|DHL|DLL)", master):
        return "registers"
    if re.match(r"(TIE|FILLER|DECAP|TAPCELL)", master):
        return "other"
    return "logic"


# instance sums
groups = ["clock tree", "clock gates", "registers", "logic", "macros", "other"]
labels = {
    "clock tree": "clock tree buffers and inverters",
    "clock gates": "clock gates (ICG)",
    "registers": "registers, scan flops, lockup latches",
    "logic": "combinational logic",
    "macros": "macros, Liberty",
    "other": "tie, fill, tap, endcap",
}
columns = ["internal_w", "switching_w", "leakage_w", "total_w"]
sums = {group: [0.0] * 4 for group in groups}
counts = dict.fromkeys(groups, 0)
macro_counts = dict.fromkeys(macro_mw, 0)
with open(table_path) as stream:
    rows = csv.DictReader(stream, delimiter="\t")
    if not rows.fieldnames or any(column not in rows.fieldnames for column in ["instance", "cell"] + columns):
        print(f"FAIL: {table_path} lacks the columns instance, cell, {', '.join(columns)}")
        sys.exit(1)
    for row in rows:
        group = group_of(row["instance"], row["cell"])
        counts[group] += 1
        if row["cell"] in macro_counts:
            macro_counts[row["cell"]] += 1
        for index, column in enumerate(columns):
            sums[group][index] += float(row[column]) * 1e3
if counts["clock tree"] != len(clock_cells):
    print(f"FAIL: the power table holds {counts['clock tree']} of the netlist's {len(clock_cells)} clock tree cells")
    sys.exit(1)

# The report adds each macro's power.macro_mw from the limits file to what its Liberty model gives,
# so that figure is added here once per macro instance.
added_mw = sum(macro_mw[master] * count for master, count in macro_counts.items())
instance_mw = sum(sums[group][3] for group in groups)
total_mw = instance_mw + added_mw

print(f"{'group':38} {'cells':>8} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9} {'share':>6}")
for group in groups:
    internal, switching, leakage, total = sums[group]
    print(f"{labels[group]:38} {counts[group]:>8,} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {total:9.3f}"
          f" {100 * total / total_mw:5.1f}%")
added_text = ", ".join(f"{count} x {macro_mw[master]:g}" for master, count in macro_counts.items() if count)
print(f"{'macros, power.macro_mw (' + added_text + ')':62} {' ':>9} {added_mw:9.3f} {100 * added_mw / total_mw:5.1f}%")
print(f"{'total':62} {' ':>9} {total_mw:9.3f}")
print(f"{'report power_mw':62} {' ':>9} {figures['power_mw']:9.3f}")

# report groups against the instance groups
pairs = [
    ("clock_power_mw", "clock tree and clock gates", sums["clock tree"][3] + sums["clock gates"][3]),
    ("sequential_power_mw", "registers", sums["registers"][3]),
    ("combinational_power_mw", "combinational logic and other", sums["logic"][3] + sums["other"][3]),
    ("macro_power_mw", "macros, Liberty only", sums["macros"][3]),
]
print()
print(f"{'report figure':24} {'report':>9} {'instances':>9} {'difference':>10}  instance groups")
for key, text, value in pairs:
    print(f"{key:24} {figures[key]:9.3f} {value:9.3f} {round(figures[key] - value, 4) + 0.0:10.4f}  {text}")

difference = total_mw - figures["power_mw"]
if abs(difference) > TOLERANCE_MW:
    print(f"FAIL: the instances and power.macro_mw give {total_mw:.3f} mW, the report {figures['power_mw']:.3f} mW"
          f" ({difference:+.3f}, tolerance {TOLERANCE_MW} mW)")
    sys.exit(1)
print(f"PASS: the instances and power.macro_mw give {total_mw:.3f} mW, within {TOLERANCE_MW} mW of the report")

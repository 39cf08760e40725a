# PLATFORM_DIR=.. python3 scripts/cell_growth.py SYNTH.v [STAGE.v ...] ROUTED.v
import collections
import os
import re
import sys

platform = os.environ["PLATFORM_DIR"]
netlists = sys.argv[1:]
if len(netlists) < 2:
    sys.exit("usage: cell_growth.py SYNTH.v [STAGE.v ...] ROUTED.v")
macro_masters = ["fakeram_256x128", "fakeram7_256x32", "fakeregfile_64x64"]
vts = ["R", "L", "SL"]

# pin directions from the kit's LEF
directions = {}
lef_files = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
lef_files += [os.path.join(platform, "lef", f"{master}.lef") for master in macro_masters]
for path in lef_files:
    master = pin = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
            directions[master] = {}
        elif len(words) >= 2 and words[0] == "PIN" and master:
            pin = re.sub(r"\[\d+\]$", "", words[1])
        elif len(words) >= 2 and words[0] == "DIRECTION" and pin:
            directions[master][pin] = words[1]


# instances of a flat netlist: name -> (master, {pin: [nets]})
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
    statement_pattern = re.compile(r"\s*(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^\s()]*)\s*\)")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in keywords:
            continue
        match = statement_pattern.match(statement)
        if not match:
            sys.exit(f"{path}: cannot read the statement '{statement[:120]}'")
        master, name, body = match.groups()
        pins = {}
        for pin, expression in pin_pattern.findall(body):
            expression = expression.strip("{}")
            pins[pin] = [net.strip() for net in expression.split(",") if net.strip()]
        if len(pins) != len(re.findall(r"\.\w+\s*\(", body)):
            sys.exit(f"{path}: cannot read the pins of {name}")
        if master not in directions:
            sys.exit(f"{path}: {name} is a {master}, which the kit's LEF does not hold")
        instances[name.lstrip("\\")] = (master, pins)
    return instances


# ASAP7 names a cell as function, drive and Vt (NAND2x1p5_ASAP7_75t_SL)
cell_name_pattern = re.compile(r"(.*?)x(p?\d+(?:p\d+)?[A-Za-z]*)_ASAP7_75t_(R|L|SL)$")


def base_function(master):
    match = cell_name_pattern.match(master)
    return match[1] if match else master


def size_and_vt(master):
    match = cell_name_pattern.match(master)
    return match.groups()[1:] if match else ("", "")


def is_register(master):
    return re.match(r"(DFF|SDF|DHL|DLL)", master) is not None


def physical_kind(name, master):
    if master.startswith("FILLER"):
        return "fill"
    if master.startswith("DECAP"):
        return "decap"
    if master.startswith("TAPCELL"):
        return "endcaps" if name.startswith("PHY_EDGE") else "taps"
    return None


# kinds of cells added after synthesis, by the names the flow and the layout tool give them
added_kinds = [
    ("spare cells", r"spare_"),
    ("scan lockup latches", r"scan_lockup_\d+$"),
    ("scan enable tree", r"scan_enable_(buffer_\d+|root)$"),
    ("clock tree buffers", r"clkbuf_"),
    ("macro clock buffers", r"clock_macro_"),
    ("port buffers", r"(input|output)\d+$"),
    ("hold buffers", r"hold\d+$"),
    ("setup repair buffers", r"(rebuffer|split)\d+$"),
    ("setup repair clones", r"clone\d+$"),
    ("electrical repair buffers", r"(load_slew|max_cap|max_length|fanout|wire)\d+$"),
]


def added_kind(name, master):
    if master.startswith("TIE") and not name.startswith("spare_"):
        return "tie cells"
    for kind, pattern in added_kinds:
        if re.match(pattern, name):
            return kind
    return "other added"


# growth of each stage against synthesis
synthesized = read_netlist(netlists[0])
stages = [(netlists[0], synthesized)]
for path in netlists[1:]:
    stages.append((path, read_netlist(path)))


def classify(instances):
    kinds = collections.Counter()
    others = collections.Counter()
    removed = collections.Counter()
    for name, (master, _) in instances.items():
        if master in macro_masters:
            kinds["macros"] += 1
            continue
        physical = physical_kind(name, master)
        if physical:
            kinds[physical] += 1
            continue
        kinds["standard cells"] += 1
        if name in synthesized:
            old = synthesized[name][0]
            if old == master:
                kinds["kept"] += 1
            elif base_function(old).startswith("DFF") and master.startswith("SDF"):
                kinds["scan flops"] += 1
                if size_and_vt(old) != size_and_vt(master):
                    kinds["scan flops resized"] += 1
            elif base_function(old) == base_function(master):
                if size_and_vt(old)[0] == size_and_vt(master)[0]:
                    kinds["Vt swapped"] += 1
                else:
                    kinds["resized"] += 1
            else:
                kinds["function changed"] += 1
                others[f"{old} to {master}"] += 1
        else:
            kind = added_kind(name, master)
            kinds[kind] += 1
            if kind == "other added":
                others[re.sub(r"\d+", "N", name)] += 1
    for name, (master, _) in synthesized.items():
        if name not in instances:
            removed[base_function(master)] += 1
    kinds["removed"] = sum(removed.values())
    return kinds, others, removed


results = [classify(instances) for _, instances in stages]
labels = [os.path.basename(os.path.dirname(os.path.abspath(path))) for path, _ in stages]

rows = [
    ("standard cells", "standard cells"),
    ("kept from synthesis", "kept"),
    ("flops swapped for scan flops", "scan flops"),
    ("of which resized or Vt swapped", "scan flops resized"),
    ("resized", "resized"),
    ("Vt swapped", "Vt swapped"),
    ("function changed", "function changed"),
    ("removed since synthesis", "removed"),
    ("scan lockup latches", "scan lockup latches"),
    ("tie cells", "tie cells"),
    ("scan enable tree", "scan enable tree"),
    ("port buffers", "port buffers"),
    ("clock tree buffers", "clock tree buffers"),
    ("macro clock buffers", "macro clock buffers"),
    ("setup repair buffers", "setup repair buffers"),
    ("setup repair clones", "setup repair clones"),
    ("electrical repair buffers", "electrical repair buffers"),
    ("hold buffers", "hold buffers"),
    ("spare cells", "spare cells"),
    ("other added", "other added"),
    ("taps", "taps"),
    ("endcaps", "endcaps"),
    ("fill", "fill"),
    ("decap", "decap"),
    ("macros", "macros"),
]


def table(title, header, body):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths)))

    print(title)
    print()
    print("\n".join([rule, line(header), rule] + [line(row) for row in body] + [rule]))
    print()


for path, _ in stages:
    print(f"netlist {path}")
print()
table("cells by kind and stage", ["kind"] + labels,
      [[text] + [f"{kinds[key]:,}" for kinds, _, _ in results] for text, key in rows])

# Every standard cell of the routed netlist is counted once among these rows. The balance is checked
# so that a cell of a new kind cannot fall out of the tables.
kinds, others, removed = results[-1]
parts = ["kept", "scan flops", "resized", "Vt swapped", "function changed"] + [kind for kind, _ in added_kinds] + ["tie cells", "other added"]
if sum(kinds[part] for part in parts) != kinds["standard cells"]:
    sys.exit(f"the kinds add up to {sum(kinds[part] for part in parts)}, the routed netlist has {kinds['standard cells']} standard cells")
synthesized_cells = results[0][0]["standard cells"]
print(f"standard cells: {synthesized_cells:,} synthesized, {kinds['standard cells']:,} routed, "
      f"{kinds['standard cells'] - synthesized_cells:+,} ({100.0 * (kinds['standard cells'] / synthesized_cells - 1):+.1f}%)")
print(f"removed since synthesis, by function: " + ", ".join(f"{name} {count}" for name, count in removed.most_common()))
if others:
    print("other, by name or change: " + ", ".join(f"{name} {count}" for name, count in others.most_common(20)))
print()

# hold buffers by the pin at the end of their chain
routed = stages[-1][1]
loads = collections.defaultdict(list)
drivers = {}
for name, (master, pins) in routed.items():
    pin_directions = directions.get(master, {})
    for pin, nets in pins.items():
        for net in nets:
            if pin_directions.get(pin) == "OUTPUT":
                drivers[net] = name
            else:
                loads[net].append((name, master, pin))
holds = [name for name in routed if re.match(r"hold\d+$", name)]
ends = collections.Counter()
macro_pins = collections.Counter()
for name in holds:
    pending = [name]
    seen = set()
    found = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        master, pins = routed[current]
        for pin, nets in pins.items():
            if directions.get(master, {}).get(pin) != "OUTPUT":
                continue
            for net in nets:
                for load, load_master, load_pin in loads.get(net, []):
                    if re.match(r"hold\d+$", load):
                        pending.append(load)
                    elif load_master in macro_masters:
                        found.add(f"{load}/{load_pin}")
                    elif is_register(load_master):
                        found.add("register input")
                    else:
                        found.add("logic")
                if not loads.get(net):
                    found.add("output port")
    at_macros = sorted(end for end in found if "/" in end)
    for end in at_macros:
        macro_pins[end] += 1
    ends["macro input" if at_macros else ", ".join(sorted(found)) or "nothing"] += 1
table("hold buffers by what their chain drives", ["drives", "buffers"],
      [[end, f"{count:,}"] for end, count in ends.most_common()])
if macro_pins:
    table("hold buffers at macro inputs", ["macro pin", "buffers"],
          [[pin, f"{count:,}"] for pin, count in sorted(macro_pins.items())])

# Synthesis keeps RTL paths on registers alone. Every other cell goes with the unit that most of its
# loads belong to, and a cell that drives only macros or ports with the unit of most of its drivers.
def unit_of(name):
    name = name.lstrip("\\")
    match = re.match(r"(u_core\.u_\w+)\.", name) or re.match(r"(u_\w+?)\.", name)
    if not match:
        return "top"
    unit = match[1]
    if re.match(r"u_(dir|tag|pay)\d$|u_repl$", unit):
        return "macro wrappers"
    if re.match(r"u_\w*reset\w*_sync$", unit):
        return "reset synchronizers"
    if unit in ("u_ctrl_clock_gate",):
        return "top"
    return unit


units = {}
fanout = collections.defaultdict(list)
fanin = collections.defaultdict(list)
net_drivers = {}
net_loads = collections.defaultdict(list)
for name, (master, pins) in synthesized.items():
    pin_directions = directions.get(master, {})
    for pin, nets in pins.items():
        for net in nets:
            if pin_directions.get(pin) == "OUTPUT":
                net_drivers[net] = name
            else:
                net_loads[net].append(name)
for net, driver in net_drivers.items():
    for load in net_loads.get(net, []):
        fanout[driver].append(load)
        fanin[load].append(driver)
for name, (master, _) in synthesized.items():
    if is_register(master):
        units[name] = unit_of(name)


def vote(neighbours):
    counts = collections.Counter(units[neighbour] for neighbour in neighbours if neighbour in units)
    if not counts:
        return None
    return sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]


logic = [name for name, (master, _) in synthesized.items() if master not in macro_masters and not is_register(master)]
for neighbours in (fanout, fanin):
    # levels are settled from the registers outwards, so that a cell votes only once its neighbours have
    pending = [name for name in logic if name not in units]
    while pending:
        settled = {}
        for name in pending:
            choice = vote(neighbours[name])
            if choice:
                settled[name] = choice
        if not settled:
            break
        units.update(settled)
        pending = [name for name in pending if name not in units]

counts = collections.defaultdict(collections.Counter)
for name, (master, _) in synthesized.items():
    if master in macro_masters:
        counts["macro wrappers"]["macros"] += 1
        continue
    unit = units.get(name, "unattributed")
    if is_register(master):
        counts[unit]["registers"] += 1
    elif master.startswith("ICG"):
        counts[unit]["clock gates"] += 1
    else:
        counts[unit]["logic"] += 1
order = sorted(counts, key=lambda unit: -sum(counts[unit][key] for key in ("registers", "clock gates", "logic")))
body = []
for unit in order:
    cells = sum(counts[unit][key] for key in ("registers", "clock gates", "logic"))
    body.append([unit, f"{counts[unit]['registers']:,}", f"{counts[unit]['clock gates']:,}", f"{counts[unit]['logic']:,}",
                 f"{cells:,}", f"{100.0 * cells / synthesized_cells:.1f}"])
body.append(["all", f"{sum(counts[unit]['registers'] for unit in order):,}", f"{sum(counts[unit]['clock gates'] for unit in order):,}",
             f"{sum(counts[unit]['logic'] for unit in order):,}", f"{synthesized_cells:,}", "100.0"])
table("standard cells at synthesis by unit", ["unit", "registers", "clock gates", "logic", "cells", "%"], body)

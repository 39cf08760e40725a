"""Checks a block's LEF abstract against its routed DEF: size, pins on the edges that the layout
settings give them, supply pins, and obstructions over every routing layer or supply strap.

usage: check_lef.py LEF DEF SETTINGS
"""

import fnmatch
import re
import subprocess
import sys

TOLERANCE = 0.0005

lef_path, def_path, settings_path = sys.argv[1:4]
failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def covers(outer, inner):
    return (outer[0] <= inner[0] + TOLERANCE and outer[1] <= inner[1] + TOLERANCE
            and outer[2] >= inner[2] - TOLERANCE and outer[3] >= inner[3] - TOLERANCE)


# settings: pin edges and signal layers, read by Tcl as the flow reads them
script = f"source {settings_path}\nforeach {{edge patterns}} $pin_edges {{ puts \"$edge $patterns\" }}\nputs $signal_layers"
settings = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.splitlines()
edges = {line.split()[0]: line.split()[1:] for line in settings[:-1]}
first, last = (int(layer) for layer in re.findall(r"\d+", settings[-1]))
signal_layers = [f"M{index}" for index in range(first, last + 1)]

# the abstract
lef = open(lef_path).read()
macro = re.search(r"MACRO (\S+)(.*?)END \1", lef, re.S)
if not macro:
    sys.exit(f"{lef_path} holds no macro")
body = macro[2]
width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
lef_pins = {}
for name, text in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", body, re.S):
    direction = re.search(r"DIRECTION (\w+)", text)[1]
    use = re.search(r"USE (\w+)", text)[1]
    shapes = []
    layer = None
    for line in text.splitlines():
        if match := re.match(r"\s*LAYER (\S+) ;", line):
            layer = match[1]
        elif match := re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line):
            shapes.append((layer, tuple(float(value) for value in match.groups())))
    lef_pins[name] = {"direction": direction, "use": use, "shapes": shapes}
obstructions = {}
obs = re.search(r"\n  OBS\n(.*?)\n  END", body, re.S)
layer = None
for line in (obs[1] if obs else "").splitlines():
    if match := re.match(r"\s*LAYER (\S+) ;", line):
        layer = match[1]
        obstructions.setdefault(layer, [])
    elif match := re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line):
        obstructions[layer].append(tuple(float(value) for value in match.groups()))

# the routed layout: die, pins and supply straps
units = 1000.0
die = None
def_pins = {}
straps = {}
section = None
pin = None
pending = []
with open(def_path) as stream:
    for line in stream:
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = tuple(values[:4])
            elif line.startswith("PINS "):
                section = "pins"
            elif line.startswith("SPECIALNETS "):
                section = "special"
            elif line.startswith("NETS "):
                break
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "pins":
            if match := re.match(r"\s*- (\S+) \+ NET \S+", line):
                pin = match[1]
                def_pins[pin] = {"direction": re.search(r"DIRECTION (\w+)", line)[1],
                                 "use": re.search(r"USE (\w+)", line)[1], "shapes": []}
            elif match := re.match(r"\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                pending.append((match[1], [int(value) for value in match.groups()[1:]]))
            elif match := re.match(r"\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line):
                if match[3] != "N":
                    fail(f"pin {pin} is placed with orientation {match[3]}, which this check does not read")
                x, y = int(match[1]), int(match[2])
                for layer, (x1, y1, x2, y2) in pending:
                    def_pins[pin]["shapes"].append((layer, ((x + x1) / units, (y + y1) / units,
                                                            (x + x2) / units, (y + y2) / units)))
                pending = []
        elif section == "special":
            match = re.match(r"\s*(?:\+ ROUTED|NEW) (M[89]) (\d+) \+ SHAPE \w+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)\s*$",
                             line)
            if match and int(match[2]) > 0:
                layer, half = match[1], int(match[2]) / 2
                x1, y1 = int(match[3]), int(match[4])
                x2 = x1 if match[5] == "*" else int(match[5])
                y2 = y1 if match[6] == "*" else int(match[6])
                if y1 == y2:
                    rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                else:
                    rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                straps.setdefault(layer, []).append(tuple(value / units for value in rect))

# size
if die is None or abs(die[2] - die[0] - width) > TOLERANCE or abs(die[3] - die[1] - height) > TOLERANCE:
    fail(f"size {width} x {height} is not the die {die}")
else:
    print(f"size {width} x {height} um, the die")

# pins
for name in sorted(set(def_pins) - set(lef_pins)):
    fail(f"pin {name} of the layout is not in the abstract")
for name in sorted(set(lef_pins) - set(def_pins)):
    fail(f"pin {name} of the abstract is not in the layout")
counts = {}
for name in sorted(set(def_pins) & set(lef_pins)):
    layout, abstract = def_pins[name], lef_pins[name]
    if layout["direction"] != abstract["direction"] or layout["use"] != abstract["use"]:
        fail(f"pin {name} is {abstract['direction']} {abstract['use']} in the abstract and "
             f"{layout['direction']} {layout['use']} in the layout")
    for layer, rect in layout["shapes"]:
        if not any(shape_layer == layer and covers(shape, rect) for shape_layer, shape in abstract["shapes"]):
            fail(f"pin {name}: the layout's shape on {layer} at {rect} is not in the abstract")
    if abstract["use"] in ("POWER", "GROUND"):
        layers = sorted({layer for layer, rect in abstract["shapes"]})
        counts[name] = f"{len(abstract['shapes'])} shapes on {' '.join(layers)}"
        continue
    placed = [edge for edge, patterns in edges.items() if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    if len(placed) != 1:
        fail(f"pin {name} matches {len(placed)} edges of the settings")
        continue
    edge = placed[0]
    touching = {
        "top": lambda rect: abs(rect[3] - height) <= TOLERANCE,
        "bottom": lambda rect: abs(rect[1]) <= TOLERANCE,
        "left": lambda rect: abs(rect[0]) <= TOLERANCE,
        "right": lambda rect: abs(rect[2] - width) <= TOLERANCE,
    }[edge]
    if not any(touching(rect) for layer, rect in abstract["shapes"]):
        fail(f"pin {name} is not on the {edge} edge")
    counts[edge] = counts.get(edge, 0) + 1
for supply in ("POWER", "GROUND"):
    if not any(pin["use"] == supply for pin in lef_pins.values()):
        fail(f"the abstract has no {supply.lower()} pin")
print("pins: " + ", ".join(f"{key} {value}" for key, value in counts.items()))

# obstructions: every signal layer over the whole die, and every supply strap above them
for layer in signal_layers:
    if not any(covers(rect, (0, 0, width, height)) for rect in obstructions.get(layer, [])):
        fail(f"{layer} carries signals in the layout and the abstract does not block the whole of it")
for layer, rects in sorted(straps.items()):
    if layer in signal_layers:
        continue
    pins = [rect for pin in lef_pins.values() if pin["use"] in ("POWER", "GROUND")
            for shape_layer, rect in pin["shapes"] if shape_layer == layer]
    open_straps = [rect for rect in rects
                   if not any(covers(shape, rect) for shape in obstructions.get(layer, []) + pins)]
    if open_straps:
        fail(f"{layer}: {len(open_straps)} of {len(rects)} supply straps are neither obstruction nor pin, "
             f"first at {open_straps[0]}")
    else:
        print(f"{layer}: {len(rects)} supply straps, {len(obstructions.get(layer, []))} obstructions and "
              f"{len(pins)} pin shapes")
print(f"obstructions over the whole die on {' '.join(signal_layers)}")

if failures:
    print(f"LEF FAIL: {len(failures)} faults in {lef_path}")
    sys.exit(1)
print(f"LEF PASS: {lef_path} against {def_path}")

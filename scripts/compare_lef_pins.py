"""Compares the pins of the block's LEF abstract with those of an earlier release: size, pin names,
direction, use, every pin shape with its layer, and the order of the signal pins along each edge. The
earlier release is a LEF or a pin list that --list wrote from one.

usage: compare_lef_pins.py NEW_LEF OLD_LEF_OR_LIST
       compare_lef_pins.py --list LEF OUT
"""

import re
import sys

TOLERANCE = 0.0005


def read_list(path):
    size = None
    pins = {}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0] == "#":
            continue
        if fields[0] == "SIZE":
            size = (float(fields[1]), float(fields[2]))
            continue
        name, direction, use, layer = fields[:4]
        pin = pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})
        pin["shapes"].append((layer, tuple(float(value) for value in fields[4:8])))
    if size is None or not pins:
        sys.exit(f"FAIL {path} holds no size or no pins")
    for pin in pins.values():
        pin["shapes"].sort()
    return size, pins


def read(path):
    lef = open(path).read()
    if "MACRO" not in lef:
        return read_list(path)
    macro = re.search(r"MACRO (\S+)(.*?)END \1", lef, re.S)
    if not macro:
        sys.exit(f"FAIL {path} holds no macro")
    body = macro[2]
    size = tuple(float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
    pins = {}
    for name, text in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", body, re.S):
        shapes = []
        layer = None
        for line in text.splitlines():
            if match := re.match(r"\s*LAYER (\S+) ;", line):
                layer = match[1]
            elif match := re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line):
                shapes.append((layer, tuple(float(value) for value in match.groups())))
        pins[name] = {
            "direction": re.search(r"DIRECTION (\w+)", text)[1],
            "use": re.search(r"USE (\w+)", text)[1],
            "shapes": sorted(shapes),
        }
    if not pins:
        sys.exit(f"FAIL {path} has no pins")
    return size, pins


def same_shapes(first, second):
    if len(first) != len(second):
        return False
    for (layer_a, box_a), (layer_b, box_b) in zip(first, second):
        if layer_a != layer_b or any(abs(a - b) > TOLERANCE for a, b in zip(box_a, box_b)):
            return False
    return True


# signal pins by edge, in order along it
def edge_order(size, pins):
    width, height = size
    edges = {"north": [], "south": [], "west": [], "east": []}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        x0, y0, x1, y1 = pin["shapes"][0][1]
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        edge = min(gaps, key=gaps.get)
        position = centre[0] if edge in ("north", "south") else centre[1]
        edges[edge].append((position, name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


if sys.argv[1] == "--list":
    size, pins = read(sys.argv[2])
    with open(sys.argv[3], "w") as out:
        out.write(f"# pins of {sys.argv[2].split('/')[-1]}, written by scripts/compare_lef_pins.py --list\n")
        out.write(f"SIZE {size[0]} {size[1]}\n")
        for name in sorted(pins):
            for layer, box in pins[name]["shapes"]:
                out.write(f"{name} {pins[name]['direction']} {pins[name]['use']} {layer} {' '.join(str(value) for value in box)}\n")
    sys.exit(0)

new_path, old_path = sys.argv[1:3]
new_size, new_pins = read(new_path)
old_size, old_pins = read(old_path)
failures = 0


def fail(text):
    global failures
    failures += 1
    print(f"FAIL {text}")


if any(abs(a - b) > TOLERANCE for a, b in zip(new_size, old_size)):
    fail(f"size {new_size[0]} x {new_size[1]} against {old_size[0]} x {old_size[1]}")
for name in sorted(old_pins.keys() - new_pins.keys()):
    fail(f"pin {name} missing")
for name in sorted(new_pins.keys() - old_pins.keys()):
    fail(f"pin {name} added")
for name in sorted(new_pins.keys() & old_pins.keys()):
    new, old = new_pins[name], old_pins[name]
    for field in ("direction", "use"):
        if new[field] != old[field]:
            fail(f"pin {name} {field} {new[field]} against {old[field]}")
    if not same_shapes(new["shapes"], old["shapes"]):
        fail(f"pin {name} shapes {new['shapes'][:2]} against {old['shapes'][:2]}")

new_order = edge_order(new_size, new_pins)
old_order = edge_order(old_size, old_pins)
for edge in ("north", "west", "south", "east"):
    if new_order[edge] != old_order[edge]:
        fail(f"pin order on the {edge} edge differs")
    if new_order[edge]:
        print(f"{edge}: {len(new_order[edge])} signal pins, order {'same' if new_order[edge] == old_order[edge] else 'changed'}")

shapes = sum(len(pin["shapes"]) for pin in new_pins.values())
print(f"{len(new_pins)} pins with {shapes} shapes against {len(old_pins)}, size {new_size[0]} x {new_size[1]}")
if failures:
    print(f"FAIL {failures} differences")
    sys.exit(1)
print("PASS pins, shapes, layers and order equal")

#!/usr/bin/env python3
"""Bump map of the block, and the feed points that sign-off's IR check takes from it.

Usage:
  bump_map.py table               the bump centres as a reStructuredText table
  bump_map.py sources             the [power] sources of signoff/dir_slice.toml
  bump_map.py check DEF [TOML]    every bump lands on M9 and M8 straps of its own rail in DEF,
                                  and TOML holds exactly the sources that this map gives
Options: --shift X Y moves the whole map (for the check's negative run).
"""
import re
import sys

# bumps on a 50 um pitch, VDD and VSS in a checkerboard, VDD at the southwest bump
PITCH = 50.0
PAD = 16.0
FIRST = (19.26, 19.26)
COLUMNS = 6
ROWS = 3

# feed points along each own-rail M9 strap under a pad
FEED_STEP = 2.0


def bumps(shift=(0.0, 0.0)):
    for row in range(ROWS):
        for column in range(COLUMNS):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            x = round(FIRST[0] + column * PITCH + shift[0], 3)
            y = round(FIRST[1] + row * PITCH + shift[1], 3)
            yield f"R{row}C{column}", net, x, y


def read_straps(def_path):
    """M8 and M9 stripes of each supply net: (net, layer) -> [(low, high) across the strap]."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nSPECIALNETS")
    special = text[start:text.index("END SPECIALNETS", start)]
    straps = {}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(M8|M9) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = float(width) / units / 2
            if layer == "M9":
                across, along = float(x1) / units, sorted([float(y1) / units, float(y2) / units])
            else:
                across, along = float(y1) / units, sorted([float(x1) / units, float(x2) / units])
            straps.setdefault((net, layer), []).append((across - half, across + half, along[0], along[1]))
    return straps


def under_pad(straps, net, layer, x, y):
    """Straps of a net on a layer whose whole width lies under the pad centred at x, y."""
    half = PAD / 2
    across_centre, along_centre = (x, y) if layer == "M9" else (y, x)
    found = []
    for low, high, start, end in straps.get((net, layer), []):
        if low >= across_centre - half and high <= across_centre + half \
                and start <= along_centre - half and end >= along_centre + half:
            found.append((low + high) / 2)
    return found


def feed_points(centre, y):
    count = int(PAD / FEED_STEP)
    first = y - FEED_STEP * (count - 1) / 2
    return [(round(centre, 3), round(first + index * FEED_STEP, 3)) for index in range(count)]


def sources_toml(straps, shift):
    lines = []
    for net in ("VDD", "VSS"):
        points = []
        for name, rail, x, y in bumps(shift):
            if rail != net:
                continue
            for centre in under_pad(straps, net, "M9", x, y):
                points += feed_points(centre, y)
        body = ", ".join(f'["M9", {px}, {py}]' for px, py in points)
        lines.append(f"sources.{net} = [{body}]")
    return lines


def table():
    print("=====  =====  =========  =========")
    print("Bump   Rail   x (um)     y (um)")
    print("=====  =====  =========  =========")
    for name, net, x, y in bumps():
        print(f"{name:<5}  {net:<5}  {x:<9.2f}  {y:.2f}")
    print("=====  =====  =========  =========")


def check(def_path, toml_path, shift):
    straps = read_straps(def_path)
    failures = 0
    for name, net, x, y in bumps(shift):
        for layer in ("M9", "M8"):
            own = under_pad(straps, net, layer, x, y)
            if not own:
                print(f"bump {name} ({net}) at {x:.2f} {y:.2f}: no {layer} strap of {net} under its pad")
                failures += 1
    if toml_path:
        wanted = sources_toml(straps, shift)
        text = open(toml_path).read()
        for line in wanted:
            if line not in text.splitlines():
                print(f"{toml_path}: {line.split(' =')[0]} differs from the bump map")
                failures += 1
    count = sum(1 for _ in bumps())
    if failures:
        print(f"BUMP MAP FAIL: {failures} faults over {count} bumps")
        return 1
    print(f"BUMP MAP PASS: {count} bumps, each on M9 and M8 straps of its own rail")
    return 0


def main(argv):
    shift = (0.0, 0.0)
    if "--shift" in argv:
        index = argv.index("--shift")
        shift = (float(argv[index + 1]), float(argv[index + 2]))
        del argv[index:index + 3]
    if argv[:1] == ["table"]:
        table()
        return 0
    if argv[:1] == ["sources"] and len(argv) == 2:
        print("\n".join(sources_toml(read_straps(argv[1]), shift)))
        return 0
    if argv[:1] == ["check"] and len(argv) in (2, 3):
        return check(argv[1], argv[2] if len(argv) == 3 else None, shift)
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

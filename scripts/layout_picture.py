# PLATFORM_DIR=.. DEF=.. IMAGE=.. [WIDTH=px] [CAPTION=text] klayout -zz -r scripts/layout_picture.py
import os
import re
import textwrap

import pya

platform = os.environ["PLATFORM_DIR"]
def_path = os.environ["DEF"]
image_path = os.environ["IMAGE"]
image_width = int(os.environ.get("WIDTH", "1500"))
caption = os.environ.get("CAPTION") or def_path
vts = ["R", "L", "SL"]
macro_masters = ["fakeram_256x128", "fakeram7_256x32", "fakeregfile_64x64"]
marked_pins = ["core_clk"]

# Only registers keep their RTL path through synthesis, so they alone are coloured by unit. The first
# pattern that matches wins.
units = [
    ("pending table", r"u_core\.u_pending\.", "#d62728"),
    ("lookup pipeline", r"u_core\.u_lookup\.", "#1f77b4"),
    ("input queues", r"u_core\.u_(local|remote|response)_port\.", "#2ca02c"),
    ("output queues", r"u_core\.u_out_port\.", "#ff7f0e"),
    ("issue and completion", r"u_core\.", "#9467bd"),
    ("register block", r"u_regs\.", "#8c564b"),
    ("TAP and BIST", r"u_(tap|bist)\.", "#e377c2"),
]
other_cells = ("other cells", "#b4b4b4")
spare_cells = ("spare cells", "#00d2ff")
macro_kinds = [
    ("directory way macros", r"u_dir\d", "#c6dbef"),
    ("RDC tag way macros", r"u_tag\d", "#c7e9c0"),
    ("replacement macro", r"u_repl", "#fdd0a2"),
    ("payload macros", r"u_pay\d", "#dadaeb"),
]
# the rails of M1 and M2 would cover every row, so only the straps are drawn
strap_colors = {"M5": "#f4d6d6", "M6": "#d6def4", "M7": "#e0d6f4", "M8": "#ededed", "M9": "#ededed"}

# cell sizes from the kit's LEF
sizes = {}
lef_files = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
lef_files += [os.path.join(platform, "lef", f"{master}.lef") for master in macro_masters]
for path in lef_files:
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))

# die, placed components, marked pins and power straps from the DEF; the routed nets are not read
component_pattern = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
strap_pattern = re.compile(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
pin_pattern = re.compile(r"^\s*- (\S+) \+ NET")
place_pattern = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
dbu_per_micron = 1000
die = None
components = []
straps = []
pins = {}
section = None
pin_name = None
with open(def_path) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu_per_micron = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)][:4]
        elif line.startswith(("COMPONENTS", "PINS", "SPECIALNETS")):
            section = line.split()[0]
        elif line.startswith("END "):
            if line.startswith("END SPECIALNETS"):
                break
            section = None
        elif section == "COMPONENTS":
            match = component_pattern.match(line)
            if match:
                components.append(match.groups())
        elif section == "PINS":
            match = pin_pattern.match(line)
            if match:
                pin_name = match[1]
            match = place_pattern.search(line)
            if match and pin_name in marked_pins:
                pins[pin_name] = (int(match[1]), int(match[2]))
        elif section == "SPECIALNETS":
            match = strap_pattern.search(line)
            if match and match[1] in strap_colors:
                straps.append(match.groups())
if die is None or not components:
    raise SystemExit(f"{def_path}: no die area or no placed components")

layout = pya.Layout()
layout.dbu = 1.0 / dbu_per_micron
top = layout.create_cell("picture")
layers = []


def new_layer(fill, frame=None, frame_width=0):
    index = layout.layer(len(layers) + 1, 0)
    layers.append((index, fill, frame or fill, frame_width))
    return index


# straps first, so that cells and macros are drawn over them
strap_layers = {name: new_layer(color) for name, color in strap_colors.items()}
for layer, width, x0, y0, x1, y1 in straps:
    half = int(width) // 2
    x0, y0 = int(x0), int(y0)
    x1 = x0 if x1 == "*" else int(x1)
    y1 = y0 if y1 == "*" else int(y1)
    top.shapes(strap_layers[layer]).insert(pya.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))

unit_layers = [new_layer(color) for _, _, color in units]
other_layer = new_layer(other_cells[1])
spare_layer = new_layer(spare_cells[1], spare_cells[1], 3)
macro_layers = [new_layer(color, "#303030", 2) for _, _, color in macro_kinds]
outline_layer = new_layer("#303030")
label_layer = new_layer("#000000")

unit_patterns = [re.compile(pattern) for _, pattern, _ in units]
register_masters = re.compile(r"(DFF|SDF|DHL|DLL)")
unit_counts = [0] * len(units)
other_count = 0
spare_count = 0
macros = []
for name, master, x, y, orientation in components:
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    if master not in sizes:
        raise SystemExit(f"{def_path}: no size for {master} of {name}")
    width, height = (round(size * dbu_per_micron) for size in sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + width, int(y) + height)
    name = name.replace("\\", "")
    if master in macro_masters:
        macros.append((name, box))
        continue
    index = next((index for index, pattern in enumerate(unit_patterns) if pattern.match(name)), None)
    if name.startswith("spare_"):
        top.shapes(spare_layer).insert(box)
        spare_count += 1
    elif register_masters.match(master) and index is not None:
        top.shapes(unit_layers[index]).insert(box)
        unit_counts[index] += 1
    else:
        top.shapes(other_layer).insert(box)
        other_count += 1

die_box = pya.Box(*die)
corners = [pya.Point(die_box.left, die_box.bottom), pya.Point(die_box.right, die_box.bottom),
           pya.Point(die_box.right, die_box.top), pya.Point(die_box.left, die_box.top)]
top.shapes(outline_layer).insert(pya.Path(corners + corners[:1], 200))


def label(text, x, y, height, vertical=False, centered=True):
    shape = pya.Text(text, pya.Trans(pya.Trans.R90 if vertical else pya.Trans.R0, x, y))
    shape.size = int(height * dbu_per_micron)
    shape.font = 2
    shape.halign = pya.HAlign.HAlignCenter if centered else pya.HAlign.HAlignLeft
    shape.valign = pya.VAlign.VAlignCenter if centered else pya.VAlign.VAlignBottom
    top.shapes(label_layer).insert(shape)


# macros by kind, each labelled with the instance of its wrapper
for name, box in macros:
    kind = next((index for index, (_, pattern, _) in enumerate(macro_kinds) if re.match(pattern, name)), None)
    if kind is None:
        raise SystemExit(f"macro {name} is of no known kind")
    top.shapes(macro_layers[kind]).insert(box)
    text_height = min(0.4 * min(box.width(), box.height()) / dbu_per_micron, 5.0)
    label(name.split(".")[0], box.center().x, box.center().y, text_height, box.height() > box.width())

# pins, marked on the die edge below
micron = dbu_per_micron
for name, (x, y) in pins.items():
    marker = pya.Polygon([pya.Point(x, die_box.bottom), pya.Point(x - 2 * micron, die_box.bottom - 3 * micron),
                          pya.Point(x + 2 * micron, die_box.bottom - 3 * micron)])
    top.shapes(outline_layer).insert(marker)
    label(name, x, die_box.bottom - 5.5 * micron, 3.0)

# legend and caption below the die
entries = [(name, unit_layers[index]) for index, (name, _, _) in enumerate(units)]
entries.append((other_cells[0], other_layer))
entries.append((spare_cells[0], spare_layer))
entries += [(name, macro_layers[index]) for index, (name, _, _) in enumerate(macro_kinds)]
columns = 4
row_y = die_box.bottom - 14 * micron
for index, (name, layer) in enumerate(entries):
    x = die_box.left + (index % columns) * die_box.width() // columns
    y = row_y - (index // columns) * 7 * micron
    top.shapes(layer).insert(pya.Box(x, y, x + 4 * micron, y + 4 * micron))
    label(name, x + 6 * micron, y, 3.5, centered=False)
caption_y = row_y - ((len(entries) + columns - 1) // columns) * 7 * micron - 2 * micron
notes = textwrap.wrap(caption, 85)
notes += textwrap.wrap("registers coloured by unit, spare cells cyan, other standard cells grey, power straps of M5 "
                       "to M9 pale, signal routing left out", 85)
for note in notes:
    label(note, die_box.left, caption_y, 3.2, centered=False)
    caption_y -= 5 * micron

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("apply-text-trans", "true")
cellview = view.cellview(view.create_layout(True))
cellview.layout().assign(layout)
cellview.cell = cellview.layout().top_cell()
for index, fill, frame, frame_width in layers:
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(fill.lstrip("#"), 16)
    properties.frame_color = int(frame.lstrip("#"), 16)
    properties.dither_pattern = 0
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# text has no extent of its own in the layout, so the frame is set from the die and the caption rows
area = pya.Box(die_box.left - 3 * micron, caption_y, die_box.right + 3 * micron, die_box.top + 3 * micron).to_dtype(layout.dbu)
image_height = round(image_width * area.height() / area.width())
view.save_image_with_options(image_path, image_width, image_height, 0, 2, 0, area, False)
print(f"{len(macros)} macros, {sum(unit_counts)} registers coloured by unit, {spare_count} spare cells, {other_count} other cells, "
      f"{len(straps)} strap segments")
print("registers: " + ", ".join(f"{name} {count}" for (name, _, _), count in zip(units, unit_counts)))
print(f"wrote {image_path}, {image_width} x {image_height} px")

# PLATFORM_DIR=.. DEF=.. GDS=.. klayout -zz -r scripts/merge_gds.py
import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_path = os.environ["DEF"]
gds_path = os.environ["GDS"]
vts = ["R", "L", "SL"]
macros = ["fakeram_256x128", "fakeram7_256x32", "fakeregfile_64x64"]
# The kit ships no layout for its fake memories, so they stay empty cells in the GDS.
black_boxes = re.compile(r"^fake")

# The technology's layer map, with LEF paths made absolute: the technology file gives them relative to
# the DEF's folder, and a DEF read from elsewhere would lose its vias.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
    + [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
)
# every cell from the LEF is an empty placeholder, filled from the kit's GDS below
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"read {def_path}: top cell {top.name}, {layout.cells()} cells")

libraries = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vts]
sources = {}
loaded = []
for path in libraries:
    library = pya.Layout()
    loaded.append(library)
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-9:
        sys.exit(f"{path}: database unit {library.dbu}, the layout has {layout.dbu}")
    for cell in library.each_cell():
        sources.setdefault(cell.name, cell)

filled = 0
empty = []
for cell_index in list(top.each_child_cell()):
    cell = layout.cell(cell_index)
    if cell.name in sources:
        cell.clear()
        cell.copy_tree(sources[cell.name])
        filled += 1
    elif cell.is_empty():
        empty.append(cell.name)

missing = [name for name in empty if not black_boxes.match(name)]
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

layout.write(gds_path)
print(f"merged {filled} cells from {len(libraries)} libraries, {len(empty)} black boxes: {' '.join(sorted(empty))}")
print(f"wrote {gds_path}")

"""Windows of the die that sign-off's drc check covered over several draws.

Each draw is the output folder of one `signoff run --only drc --seed N`. Its
drc folder holds one clip of the GDS for each window that the deck ran on,
and the window is taken from the centre of the clip's cell layers, on the
10 um grid over the die. The die is cut into columns and rows of at most 10 um, equal in size. The
union of all draws must reach the share given. With DEF=FILE, the windows
that hold the origin of a placed row cell (fill and taps included) are
counted as well, since the draws were seen to pick only among those.
"""

import glob
import json
import math
import os
import statistics
import sys

import re

import klayout.db as db

WINDOW = 10.0
# a layer whose shapes span more than this is a strap or a long net, which the clip keeps whole, and
# one that spans less than half a window holds only the edge of a cell beside a macro
CLIPPED = 25.0
PARTIAL = 5.0


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(die.width() / WINDOW)
    rows = math.ceil(die.height() / WINDOW)
    # the median over layers, since wires that leave the window reach out on one side only
    xs = []
    ys = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        layer_box = region.bbox().to_dtype(layout.dbu)
        if PARTIAL <= layer_box.width() < CLIPPED and PARTIAL <= layer_box.height() < CLIPPED:
            xs.append(layer_box.center().x)
            ys.append(layer_box.center().y)
    if not xs:
        raise SystemExit(f"FAIL {path}: no clipped layer in the window")
    centre = db.DPoint(statistics.median(xs), statistics.median(ys))
    column = int((centre.x - die.left) / (die.width() / columns))
    row = int((centre.y - die.bottom) / (die.height() / rows))
    return column, row, columns, rows, die


def draw_verdict(folder):
    # a run's output folder holds the report, or one folder per design that holds it
    reports = glob.glob(os.path.join(folder, "report.json")) or glob.glob(os.path.join(folder, "*", "report.json"))
    if len(reports) != 1:
        raise SystemExit(f"FAIL {folder}: expected one report.json, found {len(reports)}")
    with open(reports[0]) as handle:
        report = json.load(handle)
    check = report["checks"].get("drc")
    if check is None:
        raise SystemExit(f"FAIL {folder}: the report has no drc check")
    figures = check.get("figures", {})
    violations = figures.get("drc_violations", {}).get("value")
    stock = figures.get("drc_stock_markers", {}).get("value")
    if violations is None or stock is None:
        raise SystemExit(f"FAIL {folder}: the drc check gives no marker figures")
    return check["status"], violations, stock, os.path.dirname(reports[0])


def cell_windows(def_path, columns, rows, die):
    pattern = re.compile(r"^\s*-\s+\S+\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000.0
    found = set()
    with open(def_path) as handle:
        for line in handle:
            units_line = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if units_line:
                units = float(units_line.group(1))
            match = pattern.match(line)
            if not match or match.group(1).startswith(("fakeram", "fakeregfile")):
                continue
            x = int(match.group(2)) / units
            y = int(match.group(3)) / units
            found.add((int(x / (die.width() / columns)), int(y / (die.height() / rows))))
    return found


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: drc_windows.py SHARE DRAW_FOLDER...")
    share = float(sys.argv[1])
    covered = set()
    columns = rows = None
    failed = 0
    print(f"{'draw':<28} {'verdict':<8} {'windows':>7} {'new':>5} {'union':>6} {'markers':>7} {'stock':>7}")
    for folder in sys.argv[2:]:
        status, violations, stock, run = draw_verdict(folder)
        clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not clips:
            raise SystemExit(f"FAIL {folder}: no window clips")
        windows = set()
        for clip in clips:
            column, row, columns, rows, die = window_of(clip)
            windows.add((column, row))
        if len(windows) != len(clips):
            raise SystemExit(f"FAIL {folder}: {len(clips)} clips map to {len(windows)} windows")
        new = len(windows - covered)
        covered |= windows
        if status != "pass":
            failed += 1
        print(f"{os.path.basename(folder.rstrip('/')):<28} {status:<8} {len(windows):>7} {new:>5} "
              f"{len(covered):>6} {violations:>7} {stock:>7}")
    total = columns * rows
    reached = len(covered) / total
    def_path = os.environ.get("DEF")
    if def_path:
        with_cells = cell_windows(def_path, columns, rows, die)
        print(f"windows that hold row cells: {len(with_cells)} of {total}, of which {len(covered & with_cells)} "
              f"covered; covered windows without row cells: {len(covered - with_cells)}")
    verdict = "PASS" if reached >= share and failed == 0 else "FAIL"
    print(f"{verdict} drc windows: {len(covered)} of {total} ({100 * reached:.1f}%, required "
          f"{100 * share:.0f}%) over {len(sys.argv) - 2} draws, {failed} draws not passing")
    sys.exit(0 if verdict == "PASS" else 1)


main()

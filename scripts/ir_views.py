"""Writes the static IR-drop report and a drop map of each rail from the files of a whole sign-off run,
which must have judged the same layout.

usage: ir_views.py SIGNOFF_RUN DEF OUT_DIR
"""

import csv
import hashlib
import json
import os
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plot
import numpy

BIN_UM = 1.0

run, def_path, out = sys.argv[1:4]

# the run, its verdict on IR and the layout it read
report_path = os.path.join(run, "report.json")
if not os.path.exists(report_path):
    sys.exit(f"{report_path} is missing: run the whole sign-off first")
report = json.load(open(report_path))
checks = report["checks"]
if "ir" not in checks or not checks["ir"]["items"]:
    sys.exit(f"the sign-off run in {run} has no ir result")
judged = [path for path in report["inputs"] if path.endswith(".def")]
digest = hashlib.sha256()
with open(def_path, "rb") as stream:
    for block in iter(lambda: stream.read(1 << 24), b""):
        digest.update(block)
if not judged or report["inputs"][judged[0]] != digest.hexdigest():
    sys.exit(f"the sign-off run in {run} judged another layout than {def_path}")

power_text = next((item["text"] for item in checks.get("power", {}).get("items", []) if item["name"] == "total"), None)
limits = {}
for item in checks["ir"]["items"]:
    rail = item["name"].split("/")[-1]
    limit = re.search(r"at most ([\d.]+)", item["text"])
    limits[rail] = (item["status"], float(limit[1]) if limit else None, item["text"])

os.makedirs(out, exist_ok=True)
lines = [f"Static IR drop of {report['name']}", ""]
lines.append(f"Sign-off run: {run}, verdict {report['verdict']}, ir check {checks['ir']['status']}")
lines.append(f"Layout: {def_path} (sha256 {digest.hexdigest()[:16]}), the layout that the run read")
if power_text:
    lines.append(f"Power judged at: {power_text}")
for note in checks["ir"].get("notes", []):
    lines.append(f"Feed: {note}")
lines.append("")
# drop is given in percent of the supply, which the ground rail's log gives as 0 V
supply = max(float(re.search(r"Supply voltage\s*:\s*([\d.e+-]+)", open(os.path.join(run, "ir", f"{rail}.log")).read())[1])
             for rail in limits if os.path.exists(os.path.join(run, "ir", f"{rail}.log")))
lines.append(f"{'rail':<6}{'net V':>10}{'power W':>10}{'worst mV':>10}{'worst %':>9}{'limit %':>9}"
             f"{'mean mV':>9}{'points':>9}  worst at")

for rail, (status, limit, text) in sorted(limits.items()):
    log_path = os.path.join(run, "ir", f"{rail}.log")
    voltage_path = os.path.join(run, "ir", f"{rail}.voltage.csv")
    for path in (log_path, voltage_path):
        if not os.path.exists(path):
            sys.exit(f"{path} is missing from the sign-off run")
    log = open(log_path).read()
    level = float(re.search(r"Supply voltage\s*:\s*([\d.e+-]+)", log)[1])
    power = float(re.search(r"Total power\s*:\s*([\d.e+-]+)", log)[1])
    names, xs, ys, volts = [], [], [], []
    with open(voltage_path) as stream:
        for row in csv.DictReader(stream):
            names.append(row["Instance"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            volts.append(float(row["Voltage"]))
    xs, ys, volts = numpy.array(xs), numpy.array(ys), numpy.array(volts)
    ground = level == 0.0
    drop = (volts - level if ground else level - volts) * 1000.0
    worst = int(numpy.argmax(drop))
    percent = drop[worst] / 10.0 / supply
    lines.append(f"{rail:<6}{level:>10.3f}{power:>10.4f}{drop[worst]:>10.2f}{percent:>9.2f}"
                 f"{limit if limit is not None else '-':>9}{drop.mean():>9.2f}{len(drop):>9}  "
                 f"{names[worst]} ({xs[worst]:.2f}, {ys[worst]:.2f})")

    # drop map, the worst drop in each square micron
    columns = int(numpy.ceil(xs.max() / BIN_UM)) + 1
    rows = int(numpy.ceil(ys.max() / BIN_UM)) + 1
    grid = numpy.full((rows, columns), numpy.nan)
    column, row = (xs / BIN_UM).astype(int), (ys / BIN_UM).astype(int)
    order = numpy.argsort(drop)
    grid[row[order], column[order]] = drop[order]
    figure, axes = plot.subplots(figsize=(11, 6.2))
    colours = matplotlib.colormaps["inferno"].copy()
    colours.set_bad("0.75")
    image = axes.imshow(grid, origin="lower", extent=(0, columns * BIN_UM, 0, rows * BIN_UM),
                        cmap=colours, vmin=0, vmax=drop[worst], interpolation="nearest")
    axes.plot(xs[worst], ys[worst], marker="x", color="cyan", markersize=10)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(f"{report['name']} {rail} static drop at {power * 1000:.1f} mW: worst {drop[worst]:.2f} mV "
                   f"({percent:.2f}% of {supply:.2f} V), limit {limit}%")
    bar = figure.colorbar(image, ax=axes, fraction=0.025)
    bar.set_label("drop (mV)")
    figure.tight_layout()
    figure.savefig(os.path.join(out, f"{rail}_drop.png"), dpi=110)
    plot.close(figure)

lines.append("")
lines.append("The maps show the worst drop in each square micron of the supply pins, with a cross at the worst. "
             "Grey areas hold no pin: they are the macros, each of which the analysis feeds at one point.")
open(os.path.join(out, "ir_drop.txt"), "w").write("\n".join(lines) + "\n")
print("\n".join(lines))

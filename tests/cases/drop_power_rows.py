#!/usr/bin/env python3
# python3 tests/cases/drop_power_rows.py RUN_FOLDER OUT_FOLDER INSTANCE
import os
import shutil
import sys

if len(sys.argv) != 4:
    sys.exit("usage: drop_power_rows.py RUN_FOLDER OUT_FOLDER INSTANCE")
run, out, instance = sys.argv[1:]
os.makedirs(os.path.join(out, "power"), exist_ok=True)
os.makedirs(os.path.join(out, "layout"), exist_ok=True)
shutil.copy(os.path.join(run, "report.json"), os.path.join(out, "report.json"))

# the netlist is only read, so the copy links to it
netlist = os.path.join(out, "layout", "final.v")
if os.path.lexists(netlist):
    os.remove(netlist)
os.symlink(os.path.abspath(os.path.join(run, "layout", "final.v")), netlist)

dropped = 0
with open(os.path.join(run, "power", "instances.tsv")) as source, \
        open(os.path.join(out, "power", "instances.tsv"), "w") as target:
    for line in source:
        if line.split("\t", 1)[0] == instance:
            dropped += 1
            continue
        target.write(line)
if dropped == 0:
    sys.exit(f"{instance} is not in the power table of {run}")
print(f"{out}: the power table of {run} without {instance}")

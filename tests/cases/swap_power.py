#!/usr/bin/env python3
"""Copies of two sign-off reports with their power figures exchanged, for the negative power comparison.

Usage: swap_power.py REPORT REPORT OUT OUT
"""
import json
import sys

if len(sys.argv) != 5:
    sys.exit(__doc__)
reports = []
for path in sys.argv[1:3]:
    with open(path) as file:
        reports.append(json.load(file))
figures = [report["checks"]["power"]["figures"]["power_mw"] for report in reports]
figures[0]["value"], figures[1]["value"] = figures[1]["value"], figures[0]["value"]
for report, path in zip(reports, sys.argv[3:]):
    with open(path, "w") as file:
        json.dump(report, file, indent=1)

#!/usr/bin/env python3
"""Compare the power of the two sustained workloads, each taken by sign-off's power check over its window.

Usage: compare_power.py CONFIG REPORT REPORT

Static drop is judged by sign-off at the run that CONFIG's [power] names, so that run must be the heavier.
"""
import json
import re
import sys
import tomllib


def configured_run(path):
    with open(path, "rb") as file:
        config = tomllib.load(file)
    variables = config.get("vars", {})

    def expand(text):
        return re.sub(r"\$\{(\w+)\}|\$(\w+)", lambda match: str(variables.get(match[1] or match[2], match[0])), text)

    power = config.get("power", {})
    if "workload" not in power or "mode" not in power:
        sys.exit(f"{path}: [power] must name its workload and mode")
    return expand(power["workload"]), expand(power["mode"])


def measured(path):
    with open(path) as file:
        check = json.load(file)["checks"].get("power", {})
    if check.get("status") != "pass":
        sys.exit(f"{path}: the power check did not pass")
    total = " ".join(item["text"] for item in check["items"] if item["name"] == "total")
    run = re.search(r"on the run (\S+), mode (\w+),", total)
    window = re.search(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns", " ".join(check.get("notes", [])))
    if not run or not window:
        sys.exit(f"{path}: the run, its mode or its window could not be read")
    return {"run": run[1], "mode": run[2], "from": float(window[1]), "to": float(window[2]),
            "power": check["figures"]["power_mw"]["value"]}


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    workload, mode = configured_run(sys.argv[1])
    runs = [measured(path) for path in sys.argv[2:]]
    for run in runs:
        print(f"{run['run']} in mode {run['mode']}, {run['from']:.1f} to {run['to']:.1f} ns "
              f"({run['to'] - run['from']:.1f} ns): {run['power']:.2f} mW")
    chosen = [run for run in runs if (run["run"], run["mode"]) == (workload, mode)]
    others = [run for run in runs if run not in chosen]
    if len(chosen) != 1 or len(others) != 1:
        sys.exit(f"POWER FAIL: exactly one report must be of the configured run {workload} in mode {mode}")
    ratio = chosen[0]["power"] / others[0]["power"]
    if ratio < 1:
        print(f"POWER FAIL: {others[0]['run']} draws {1 / ratio:.3f} times the power of {workload}, "
              f"so [power] must name {others[0]['run']} in mode {others[0]['mode']}")
        return 1
    print(f"POWER PASS: {workload}, which [power] names, is the heavier by {ratio:.3f} times")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Compare the power of the lookup workload with that of the memory test.

Usage: compare_power.py WORKLOAD_POWER_LOG BIST_POWER_LOG

Static drop is judged by sign-off at the lookup workload, so that workload must
be the heavier one; otherwise the drop has to be scaled to the memory test.
"""
import re
import sys


def power_mw(path):
    with open(path) as log:
        found = re.findall(r"^FIGURE power_mw ([0-9.]+)$", log.read(), re.M)
    if len(found) != 1:
        sys.exit(f"{path}: expected one power figure, found {len(found)}")
    return float(found[0])


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    workload = power_mw(sys.argv[1])
    bist = power_mw(sys.argv[2])
    print(f"lookup workload {workload:.1f} mW, memory test {bist:.1f} mW")
    if bist > workload:
        print(f"POWER FAIL: the memory test draws {bist / workload:.3f} times the lookup workload's power, "
              "so static drop must be judged at the memory test")
        return 1
    print(f"POWER PASS: the lookup workload is the heavier, by {workload / bist:.3f} times")
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Compares the port timing of the block's abstract and model in a top with the routed block's own,
port by port. It fails where the model promises more slack than the block has, beyond rounding, or
where it is pessimistic by more than the given margin.

usage: compare_port_timing.py BLOCK_TABLE MODEL_TABLE SDC OPTIMISM_PS PESSIMISM_PS OUT_TABLE
"""

import csv
import re
import sys

block_path, model_path, sdc_path, optimism, pessimism, out_path = sys.argv[1:7]
optimism, pessimism = float(optimism), float(pessimism)


def read(path):
    return {row["port"]: row for row in csv.DictReader(open(path), delimiter="\t")}


block, model = read(block_path), read(model_path)

# ports under a max delay of their own, which a Liberty model does not carry
constraints = open(sdc_path).read().replace("\\\n", " ")
exceptions = set()
for command in constraints.splitlines():
    if command.startswith("set_max_delay"):
        exceptions.update(re.findall(r"-from \[get_ports \{?([^}\]]+?)\}?\]", command))

# ports whose hold is left out towards some cells only, which a model cannot carry either
hold_exceptions = set()
for command in constraints.splitlines():
    if command.startswith("set_false_path -hold") and " -to " in command and " -from " in command:
        sources = command.split(" -from ", 1)[1].split(" -to ", 1)[0]
        hold_exceptions.update(re.findall(r"get_ports \{?([^}\]]+?)\}?\]", sources))

# ports that the mode holds constant
constants = set(re.findall(r"set_case_analysis \d \[get_ports \{?([^}\]]+?)\}?\]", constraints))

uncertainty = {side: float(value) for side, value in
               re.findall(r"set_clock_uncertainty -(setup|hold) ([\d.]+) core_clk", constraints)}

kinds = {
    ("input", "slack_max"): "input setup",
    ("input", "slack_min"): "input hold",
    ("output", "slack_max"): "output late",
    ("output", "slack_min"): "output early",
}
rows = []
summary = {kind: {"ports": 0} for kind in kinds.values()}
one_sided = []
untimed = 0
for port in block:
    if port not in model:
        one_sided.append(f"{port} is not in the model's table")
        continue
    if port in constants:
        continue
    direction = block[port]["direction"]
    for column in ("slack_max", "slack_min"):
        kind = kinds[(direction, column)]
        ours, theirs = block[port][column], model[port][column]
        if ours == "-" and theirs == "-":
            untimed += 1
            continue
        if port in exceptions:
            rows.append((port, kind, ours, theirs, "exception"))
            continue
        if port in hold_exceptions and kind == "input hold":
            rows.append((port, kind, ours, theirs, "hold exception"))
            continue
        if ours == "-" or theirs == "-":
            one_sided.append(f"{port} {kind}: block {ours}, model {theirs}")
            continue
        difference = float(theirs) - float(ours)
        rows.append((port, kind, ours, theirs, f"{difference:.2f}"))
        entry = summary[kind]
        entry["ports"] += 1
        for name, better in (("optimistic", difference > 0), ("pessimistic", difference < 0)):
            if better and (entry.get(name) is None or abs(difference) > abs(entry[name][0])):
                entry[name] = (difference, port)
        if entry.get("block") is None or float(ours) < entry["block"]:
            entry["block"] = float(ours)
        if entry.get("model") is None or float(theirs) < entry["model"]:
            entry["model"] = float(theirs)

with open(out_path, "w") as stream:
    stream.write("port\tkind\tblock_slack_ps\tmodel_slack_ps\tmodel_minus_block_ps\n")
    for row in rows:
        stream.write("\t".join(row) + "\n")

print(f"port timing of the model against the routed block ({block_path}, {model_path})")
print(f"{'kind':<14}{'ports':>7}{'block worst':>13}{'model worst':>13}{'most optimistic':>17}{'most pessimistic':>18}")
most = {"optimistic": (0.0, "-"), "pessimistic": (0.0, "-")}
for kind, entry in summary.items():
    if not entry["ports"]:
        continue
    cells = []
    for name in ("optimistic", "pessimistic"):
        difference, port = entry.get(name) or (0.0, "-")
        cells.append(f"{difference:+.1f} {port}")
        if abs(difference) > abs(most[name][0]):
            most[name] = (difference, port)
    print(f"{kind:<14}{entry['ports']:>7}{entry['block']:>13.1f}{entry['model']:>13.1f}  {cells[0]:<24}{cells[1]}")
print(f"untimed on both sides: {untimed} port checks (unread ports and those only behind constants)")
print(f"not compared, held constant by the mode: {' '.join(sorted(constants))}")
for port, kind, ours, theirs, note in rows:
    if note == "exception":
        print(f"not compared, bounded by set_max_delay in the block: {port} {kind}: block {ours}, model {theirs}")
    if note == "hold exception":
        print(f"not compared, hold left out towards some cells in the block: {port} {kind}: block {ours}, model {theirs}")
print("slacks are in ps with no delay outside the ports; the block's clock uncertainty "
      f"({uncertainty.get('setup', 0):g} ps setup, {uncertainty.get('hold', 0):g} ps hold) and derates on both sides")
for text in one_sided:
    print(f"FAIL timed on one side only: {text}")
verdict = (f"model at most {most['optimistic'][0]:+.1f} ps optimistic (limit {optimism:g}) and "
           f"{most['pessimistic'][0]:+.1f} ps pessimistic (limit {pessimism:g})")
if one_sided or most["optimistic"][0] > optimism or -most["pessimistic"][0] > pessimism:
    print(f"ABSTRACT TIMING FAIL: {verdict}, {len(one_sided)} checks on one side only")
    sys.exit(1)
print(f"ABSTRACT TIMING PASS: {verdict}")

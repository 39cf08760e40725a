"""Writes the scan chain description of the hand-off from the stitch stage's chains.json, checked
against the final netlist, and the mode values from the hand-off constraints.

usage: scan_description.py CHAINS NETLIST SHIFT_SDC CAPTURE_SDC OUT_JSON OUT_TEXT
"""

import json
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L"}
CONTROL_GATE = "u_ctrl_clock_gate"


def read_netlist(path):
    text = open(path).read()
    cells = {}
    loads = defaultdict(list)
    drivers = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    for master, name, body in instance.findall(text):
        if master in {"module", "input", "output", "wire", "assign"}:
            continue
        name = name.lstrip("\\")
        pins = {pin: net.lstrip("\\") for pin, net in connection.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for port in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", text, re.M):
        high, low, base = port
        bits = [f"{base}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [base]
        for bit in bits:
            drivers[bit] = (bit, "port")
    return cells, loads, drivers


# repair also uses clock inverters (CKINVDC) as repeaters on shared scan links
def is_repeater(master):
    return re.match(r"(BUF|HB|INV|CKINV)", master) is not None


def inverts(master):
    return re.match(r"(INV|CKINV)", master) is not None


def follow(net, cells, loads, wanted):
    """Chain elements reached from a net through buffers and inverters, with the inversions on the way."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, parity = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in wanted:
            found.append((net, "port", parity))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if (name, pin) in wanted:
                found.append((name, pin, parity))
            elif is_repeater(master) and pin == "A":
                queue.append((pins["Y"], parity ^ inverts(master)))
    return found


def clock_domain(name, cells, drivers):
    net = cells[name][1]["CLK"]
    domain = "core"
    for _ in range(200):
        driver, pin = drivers.get(net, (None, None))
        if pin == "port":
            return domain if driver == "core_clk" else driver
        if driver is None:
            return "unknown"
        master, pins = cells[driver]
        if driver.startswith(CONTROL_GATE):
            domain = "ctrl"
        net = pins["A"] if is_repeater(master) else pins.get("CLK")
        if net is None:
            return "unknown"
    return "unknown"


def mode_values(path, ports):
    text = open(path).read()
    values = {}
    for port in ports:
        match = re.search(r"set_case_analysis\s+(\d)\s+\[get_ports \{?" + re.escape(port) + r"\}?\]", text)
        if not match:
            sys.exit(f"{path} holds no case analysis on {port}")
        values[port] = int(match[1])
    period = re.search(r"create_clock -name core_clk -period ([\d.]+)", text)
    values["core_clk_period_ps"] = float(period[1])
    return values


def main(chains_path, netlist_path, shift_sdc, capture_sdc, json_path, text_path):
    stitched = json.load(open(chains_path))
    cells, loads, drivers = read_netlist(netlist_path)
    errors = []

    chains = []
    for index, chain in enumerate(stitched["chains"]):
        label = chain["name"]
        elements = chain["cells"]
        missing = [cell["name"] for cell in elements if cell["name"] not in cells]
        if missing:
            errors.append(f"{label}: {len(missing)} cells are not in the netlist, first {missing[0]}")
            continue

        # each link is traced from the previous element's output to the next element's shift input
        net = chain["scan_in"]
        parity = 0
        described = []
        for position, cell in enumerate(elements):
            name = cell["name"]
            master, pins = cells[name]
            shift_input = "SI" if cell["kind"] == "flop" else "D"
            wanted = {(name, shift_input)}
            reached = follow(net, cells, loads, wanted)
            if len(reached) != 1:
                errors.append(f"{label}: {name} is not reached from the element before it")
                break
            parity ^= reached[0][2]
            domain = clock_domain(name, cells, drivers)
            inverting = 1 if "QN" in pins and "Q" not in pins else 0
            if domain != cell["domain"]:
                errors.append(f"{label}: {name} is clocked in {domain}, chains.json says {cell['domain']}")
            if parity != cell["input_inverted"] or inverting != cell["inverting"]:
                errors.append(f"{label}: {name} has another polarity in the netlist than in chains.json")
            described.append({"position": position, "name": name, "master": master, "kind": cell["kind"],
                              "domain": domain, "input_inverted": parity, "inverting": inverting})
            net = pins["QN"] if inverting else pins["Q"]
            parity ^= inverting
        else:
            reached = follow(net, cells, loads, {chain["scan_out"]})
            if len(reached) != 1:
                errors.append(f"{label}: the last element does not reach {chain['scan_out']}")
            else:
                parity ^= reached[0][2]
                if parity != chain["inverting"]:
                    errors.append(f"{label}: scan_out is {'not ' if parity else ''}inverted in the netlist")

        flops = sum(cell["kind"] == "flop" for cell in described)
        if flops != chain["length"]:
            errors.append(f"{label}: {flops} flops traced, chains.json says {chain['length']}")
        chains.append({
            "index": index,
            "scan_in": chain["scan_in"],
            "scan_out": chain["scan_out"],
            "length": flops,
            "lockups": [cell["name"] for cell in described if cell["kind"] == "lockup"],
            "inverting": parity,
            "domains": list(dict.fromkeys(cell["domain"] for cell in described)),
            "cells": described,
        })

    if errors:
        for error in errors[:20]:
            print(error, file=sys.stderr)
        sys.exit(f"the netlist disagrees with {chains_path} in {len(errors)} places")

    ports = [stitched["scan_enable"], stitched["test_mode"]]
    description = {
        "design": stitched["design"],
        "netlist": netlist_path,
        "shift_clock": stitched["shift_clock"],
        "modes": {"shift": mode_values(shift_sdc, ports), "capture": mode_values(capture_sdc, ports)},
        "flops": sum(chain["length"] for chain in chains),
        "chains": chains,
    }
    json.dump(description, open(json_path, "w"), indent=1)
    open(text_path, "w").write(text_description(description))
    lengths = [chain["length"] for chain in chains]
    print(f"scan chains: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(len(chain['lockups']) for chain in chains)} lockup latches, traced in {netlist_path}")


def text_description(description):
    lines = [f"Scan chains of {description['design']}, traced in {description['netlist']}", ""]
    lines.append(f"Shift clock: {description['shift_clock']}, rising edge")
    lines.append("")
    lines.append(f"{'mode':<10}{'scan_en':>9}{'test_mode':>11}{'core_clk period (ps)':>22}")
    for mode, values in description["modes"].items():
        lines.append(f"{mode:<10}{values['scan_en']:>9}{values['test_mode']:>11}{values['core_clk_period_ps']:>22.0f}")
    lines.append("")
    lines.append("Every flop is a mux-D scan flop with only an inverting output (QN), so each flop inverts the")
    lines.append("shifted bit and a lockup latch does not. 'input inverted' is 1 where the bit at the cell's")
    lines.append("shift input is the complement of the bit applied at scan_in.")
    lines.append("")
    lines.append(f"{'chain':<7}{'scan_in':<13}{'scan_out':<14}{'length':>7}{'lockups':>9}{'inverting':>11}  domains")
    for chain in description["chains"]:
        lines.append(f"{chain['index']:<7}{chain['scan_in']:<13}{chain['scan_out']:<14}{chain['length']:>7}"
                     f"{len(chain['lockups']):>9}{chain['inverting']:>11}  {' '.join(chain['domains'])}")
    for chain in description["chains"]:
        lines.append("")
        lockups = [f"{cell['name']} at {cell['position']}" for cell in chain["cells"] if cell["kind"] == "lockup"]
        lines.append(f"chain {chain['index']}: {chain['scan_in']} to {chain['scan_out']}, {chain['length']} flops"
                     + (f", lockup latch {', '.join(lockups)}" if lockups else ""))
        lines.append(f"{'position':>8}  {'kind':<7}{'domain':<8}{'input inverted':>15}  cell")
        for cell in chain["cells"]:
            lines.append(f"{cell['position']:>8}  {cell['kind']:<7}{cell['domain']:<8}{cell['input_inverted']:>15}  "
                         f"{cell['name']} ({cell['master']})")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    main(*sys.argv[1:])

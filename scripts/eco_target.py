#!/usr/bin/env python3
"""Target netlist for a functional ECO on a routed layout.

The target is the layout's own netlist, scan chains, clock tree and repairs
included, in which the registers that the change touches take their next
state from the resynthesized netlist. A register is touched when it is new or
when its next state reads one of the registers named by --changed-from in the
resynthesized netlist. Its fan-in cone is copied from that netlist, with the
cone's inputs joined to the layout's nets by register, port and macro name.
All other logic stays as laid out, so that cones whose unreachable states
synthesis happened to fill in differently are not rebuilt.

usage: eco_target.py LAYOUT_NETLIST NEW_NETLIST OUT_NETLIST PATTERN...
"""
import fnmatch
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', re.S)
SKIP = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule'}
OUTPUTS = {'Y', 'QN', 'Q', 'GCLK', 'L', 'H', 'CON', 'SN'}
STATE = ('SDF', 'DFF', 'DLL', 'fake', 'ICG')


def plain(name):
    """an escaped name that needs no escape, as one writer or the other gives it"""
    if name.startswith('\\') and re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name[1:]):
        return name[1:]
    return name


def net_text(net):
    return net + ' ' if net.startswith('\\') else net


def instance_text(name):
    """an instance name as Verilog reads it, escaped where it holds hierarchy or indices"""
    return (name if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name) else '\\' + name) + ' '


def bits(connection):
    """the nets of a connection, most significant first"""
    connection = connection.strip()
    if connection.startswith('{'):
        return [plain(part.strip()) for part in connection[1:-1].split(',')]
    return [plain(connection)]


def parse(path):
    text = open(path).read()
    start = text.index(');', text.index('module')) + 2
    instances = {}
    spans = {}
    for match in INSTANCE.finditer(text, start):
        kind, name = match.group(1), plain(match.group(2))
        if kind in SKIP:
            continue
        instances[name] = (kind, {p.group(1): p.group(2) for p in PIN.finditer(match.group(3))})
        spans[name] = match.span()
    return text, instances, spans


def is_output(kind, pin):
    return pin in OUTPUTS or (kind.startswith('fake') and pin.endswith('_out'))


def drivers(instances):
    """net -> (instance, pin, bit)"""
    result = {}
    for name, (kind, pins) in instances.items():
        for pin, connection in pins.items():
            if not is_output(kind, pin):
                continue
            nets = bits(connection)
            for position, net in enumerate(nets):
                result[net] = (name, pin, len(nets) - 1 - position)
    return result


def pin_nets(instances):
    """(instance, pin, bit) -> net"""
    result = {}
    for name, (kind, pins) in instances.items():
        for pin, connection in pins.items():
            nets = bits(connection)
            for position, net in enumerate(nets):
                result[(name, pin, len(nets) - 1 - position)] = net
    return result


def loads_of(instances, net, cache={}):
    if id(instances) not in cache:
        table = defaultdict(list)
        for name, (kind, pins) in instances.items():
            for pin, connection in pins.items():
                if not is_output(kind, pin):
                    for bit in bits(connection):
                        table[bit].append((name, pin))
        cache[id(instances)] = table
    return cache[id(instances)].get(net, [])


def main(layout_path, new_path, out_path, patterns):
    layout_text, layout, layout_spans = parse(layout_path)
    _, new, _ = parse(new_path)
    new_driver = drivers(new)
    layout_net = pin_nets(layout)
    header = layout_text[layout_text.index('module'):layout_text.index(');', layout_text.index('module'))]
    ports = set(re.findall(r'\w+', header))

    def is_state(name):
        return new[name][0].startswith(STATE)

    def is_kept_tie(name):
        """A tie cell that the layout holds by the same name and kind, such as a VERSION bit's, is joined
        as it stands: copying it would give the bit a second tie, which a metal-only change then misses."""
        kind = new[name][0]
        return kind.startswith('TIE') and name in layout and layout[name][0] == kind

    loads = defaultdict(list)
    for name, (kind, pins) in new.items():
        for pin, connection in pins.items():
            if not is_output(kind, pin):
                for net in bits(connection):
                    loads[net].append((name, pin))

    sources = {name for name in new if is_state(name) and any(fnmatch.fnmatchcase(name.lstrip('\\'), p) for p in patterns)}
    if not sources:
        raise SystemExit(f'eco_target: no register matches {patterns}')
    # Synthesis numbers its clock gates in order, so a new gate renames the ones after it. A gate pairs
    # with the layout's gate of the same registers, and one without a pair is new.
    layout_driver = drivers(layout)

    def layout_gate(net):
        while net in layout_driver:
            name = layout_driver[net][0]
            kind, pins = layout[name]
            if kind.startswith('ICG'):
                return name
            if 'A' not in pins or not kind.startswith(('BUF', 'INV', 'CKINV', 'HB')):
                return None
            net = bits(pins['A'])[0]
        return None

    gate_pair = {}
    for name, (kind, pins) in new.items():
        if not kind.startswith('ICG'):
            continue
        votes = defaultdict(int)
        clocked = 0
        for register, pin in loads_of(new, bits(pins['GCLK'])[0]):
            if pin == 'CLK' and register in layout:
                clocked += 1
                votes[layout_gate(bits(layout[register][1]['CLK'])[0])] += 1
        best = max(votes, key=votes.get, default=None)
        if best is not None and 2 * votes[best] > clocked:
            gate_pair[name] = best
    added_state = [name for name in new if is_state(name) and
                   (name not in layout if not new[name][0].startswith('ICG') else name not in gate_pair)]

    # registers whose next state reads a source, found forward from the sources
    touched = set(name for name in added_state if new[name][0].startswith(('SDF', 'DFF', 'DLL')))
    stack = [net for name in sources for pin, connection in new[name][1].items()
             if is_output(new[name][0], pin) for net in bits(connection)]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            kind, pins = new[name]
            if is_state(name):
                if pin == 'D' and not kind.startswith(('fake', 'ICG')):
                    touched.add(name)
                continue
            for out_pin, connection in pins.items():
                if is_output(kind, out_pin):
                    stack.extend(bits(connection))
    outputs_reached = sorted(net for net in seen if net.split('[')[0] in ports)
    if outputs_reached:
        raise SystemExit(f'eco_target: the change reaches output ports through logic: {outputs_reached[:5]}')
    touched = sorted(touched)

    # the cones, copied with names of their own; their inputs join the layout's nets
    copied = {}
    renamed = {}
    wires = []

    def layout_source(net):
        name, pin, bit = new_driver[net]
        name = gate_pair.get(name, name)
        if (name, pin, bit) not in layout_net:
            raise SystemExit(f'eco_target: {name}/{pin}[{bit}] has no counterpart in the layout')
        return layout_net[(name, pin, bit)]

    def target(net):
        if net in renamed:
            return renamed[net]
        if net not in new_driver and (net.startswith("1'b") or net.split('[')[0] in ports):
            return net
        if net not in new_driver:
            raise SystemExit(f'eco_target: {net} has no driver in the new netlist')
        name = new_driver[net][0]
        if (is_state(name) and name not in added_state) or is_kept_tie(name):
            return layout_source(net)
        renamed[net] = f'eco_n{len(renamed)}'
        wires.append(renamed[net])
        if is_state(name):
            return renamed[net]
        if name not in copied:
            copied[name] = None
            kind, pins = new[name]
            connections = {}
            for pin, connection in pins.items():
                nets = bits(connection)
                if len(nets) != 1:
                    raise SystemExit(f'eco_target: bus pin {name}/{pin} in a cone')
                connections[pin] = target(nets[0]) if not is_output(kind, pin) else None
            copied[name] = (kind, connections)
        return renamed[net]

    sys.setrecursionlimit(100000)
    edits = {}
    for name in touched:
        d_net = target(bits(new[name][1]['D'])[0])
        if name in layout:
            kind, pins = layout[name]
            text = layout_text[slice(*layout_spans[name])]
            edits[name] = re.sub(r'\.D\(\s*[^)]*?\s*\)', f'.D({net_text(d_net)})', text, count=1)

    # new registers and clock gates, with their clock and enable cones
    lines = []
    for name in added_state:
        kind, pins = new[name]
        connections = []
        for pin, connection in pins.items():
            nets = bits(connection)
            if is_output(kind, pin):
                renamed.setdefault(nets[0], f'eco_n{len(renamed)}')
                if renamed[nets[0]] not in wires:
                    wires.append(renamed[nets[0]])
                connections.append(f'.{pin}({renamed[nets[0]]})')
            else:
                connections.append(f'.{pin}({net_text(target(nets[0]))})')
        own = f'eco_clockgate_{added_state.index(name)}' if kind.startswith('ICG') else name
        lines.append(f'  {kind} {net_text(own)} ({", ".join(connections)});')
    for name, (kind, connections) in copied.items():
        outputs = [pin for pin in connections if is_output(kind, pin)]
        parts = []
        for pin, net in connections.items():
            if net is None:
                net = renamed.get(bits(new[name][1][pin])[0])
                if net is None:
                    continue
            parts.append(f'.{pin}({net_text(net)})')
        lines.append(f'  {kind} {instance_text("eco_" + name.lstrip(chr(92)))}({", ".join(parts)});')

    pieces = []
    last = 0
    for name, (begin, end) in sorted(layout_spans.items(), key=lambda item: item[1][0]):
        if name in edits:
            pieces.append(layout_text[last:begin])
            pieces.append(edits[name])
            last = end
    pieces.append(layout_text[last:])
    result = ''.join(pieces)
    first = min(begin for begin, _ in layout_spans.values())
    first = result.rindex('\n', 0, first) + 1
    result = result[:first] + ''.join(f'  wire {wire};\n' for wire in sorted(set(wires))) + result[first:]
    close = result.rindex('endmodule')
    result = result[:close] + '\n'.join(lines) + '\n' + result[close:]
    open(out_path, 'w').write(result)
    print(f'eco target: {len(touched)} registers take new cones ({len(added_state)} new registers and gates), '
          f'{len(copied)} cells copied from the new netlist')


if __name__ == '__main__':
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:])

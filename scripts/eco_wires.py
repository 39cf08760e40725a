#!/usr/bin/env python3
"""Fix and release the wires that an ECO's router must leave alone.

fix:     every routed net of PLACED_DEF that is not named in REROUTED gets its wires as FIXED, so that
         the router routes and extends the others around them
keep:    PLACED_DEF is copied as it is, so that the router may move every wire
release: the fixed wires of ROUTED_DEF become ROUTED again; the nets that are not named in REROUTED
         but whose wires differ from START_DEF (patches added to meet a rule, or wires moved) are
         counted and the first are named

usage: eco_wires.py fix PLACED_DEF REROUTED OUT_DEF
       eco_wires.py keep PLACED_DEF REROUTED OUT_DEF
       eco_wires.py release ROUTED_DEF START_DEF OUT_DEF [REROUTED]
"""
import re
import sys


def net_blocks(text):
    """name -> (start, end) of each entry of the NETS section"""
    begin = text.index('\nNETS ')
    finish = text.index('\nEND NETS', begin)
    blocks = {}
    for match in re.finditer(r'^\s*- (\S+) (.*?;)\s*$', text[begin:finish], re.S | re.M):
        blocks[match.group(1)] = (begin + match.start(), begin + match.end())
    return blocks


def rewrite(text, blocks, change):
    pieces = []
    last = 0
    for name, (begin, end) in sorted(blocks.items(), key=lambda item: item[1][0]):
        entry = change(name, text[begin:end])
        if entry is not None:
            pieces.append(text[last:begin])
            pieces.append(entry)
            last = end
    pieces.append(text[last:])
    return ''.join(pieces)


def fix(placed_path, rerouted_path, out_path):
    text = open(placed_path).read()
    rerouted = {line.strip() for line in open(rerouted_path) if line.strip()}
    fixed = []

    def change(name, entry):
        if name in rerouted:
            return None
        if '+ ROUTED' not in entry:
            return None
        fixed.append(name)
        return entry.replace('+ ROUTED', '+ FIXED', 1)

    open(out_path, 'w').write(rewrite(text, net_blocks(text), change))
    print(f'eco wires: {len(fixed)} nets fixed, {len(rerouted)} left to the router')


def keep(placed_path, rerouted_path, out_path):
    text = open(placed_path).read()
    rerouted = {line.strip() for line in open(rerouted_path) if line.strip()}
    open(out_path, 'w').write(text)
    print(f'eco wires: no net fixed, {len(rerouted)} left to the router and every other wire free to move')


def release(routed_path, start_path, out_path, rerouted_path=None):
    text = open(routed_path).read()
    start = open(start_path).read()
    start_blocks = net_blocks(start)
    rerouted = set()
    if rerouted_path:
        rerouted = {line.strip() for line in open(rerouted_path) if line.strip()}
    released = []
    differ = []

    def change(name, entry):
        fixed = '+ FIXED' in entry
        if fixed:
            entry = entry.replace('+ FIXED', '+ ROUTED', 1)
            released.append(name)
        if name not in rerouted and '+ ROUTED' in entry and \
                (name not in start_blocks or start[slice(*start_blocks[name])] != entry):
            differ.append(name)
        return entry if fixed else None

    open(out_path, 'w').write(rewrite(text, net_blocks(text), change))
    print(f'eco wires: {len(released)} fixed nets released; {len(differ)} nets that the ECO did not take up '
          f'differ from the start layout' + (f': {", ".join(differ[:10])}' if differ else ''))


if __name__ == '__main__':
    if len(sys.argv) == 5 and sys.argv[1] == 'fix':
        fix(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == 'keep':
        keep(*sys.argv[2:])
    elif len(sys.argv) in (5, 6) and sys.argv[1] == 'release':
        release(*sys.argv[2:])
    else:
        raise SystemExit(__doc__)

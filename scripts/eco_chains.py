#!/usr/bin/env python3
"""Scan chains of an ECO layout: the core-clock flops that new flops may join, and the chain
description once they have.

usage: eco_chains.py flops START_CHAINS OUT_LIST
       eco_chains.py update START_CHAINS INSERTED_TSV OUT_CHAINS BALANCE
"""
import json
import sys


def flops(start, out):
    chains = json.load(open(start))
    with open(out, 'w') as handle:
        for chain in chains['chains']:
            for cell in chain['cells']:
                if cell['kind'] == 'flop' and cell['domain'] == 'core':
                    handle.write(cell['name'] + '\n')


def update(start, inserted_path, out, balance):
    chains = json.load(open(start))
    ahead = {}
    for line in open(inserted_path):
        follower, flop = line.rstrip('\n').split('\t')
        ahead.setdefault(follower, []).append(flop)
    placed = 0
    for chain in chains['chains']:
        cells = []
        parity = 0
        for cell in chain['cells']:
            for flop in ahead.pop(cell['name'], []):
                cells.append({'name': flop, 'kind': 'flop', 'domain': 'core', 'inverting': 1, 'input_inverted': parity})
                parity ^= 1
                placed += 1
            cell = dict(cell, input_inverted=parity)
            parity ^= cell['inverting']
            cells.append(cell)
        chain['cells'] = cells
        chain['length'] = sum(1 for cell in cells if cell['kind'] == 'flop')
        chain['inverting'] = parity
    if ahead:
        raise SystemExit(f'eco chains: followers not on any chain: {sorted(ahead)}')
    chains['flops'] += placed
    lengths = [chain['length'] for chain in chains['chains']]
    print(f'eco chains: {placed} flops added, lengths {lengths}')
    if max(lengths) > min(lengths) * (1.0 + float(balance)):
        raise SystemExit(f'eco chains: lengths differ by more than {100 * float(balance):.0f}%')
    with open(out, 'w') as handle:
        json.dump(chains, handle, indent=1)
        handle.write('\n')


if __name__ == '__main__':
    if len(sys.argv) == 4 and sys.argv[1] == 'flops':
        flops(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == 'update':
        update(*sys.argv[2:])
    else:
        raise SystemExit(__doc__)

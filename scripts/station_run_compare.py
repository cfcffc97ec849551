#!/usr/bin/env python3
"""Compares the routed wiring of the feedthrough's station-to-station nets.

The nets are those that reach a D pin of a station 2 register. Each one's
connections and routed wiring in the second DEF must equal the first's.
"""
import re
import sys

STATION = re.compile(r'^u_feedthrough\.station2')


def station_nets(path):
    nets = {}
    with open(path) as handle:
        text = handle.read()
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    for statement in text[start:end].split(';'):
        statement = statement.strip()
        if not statement.startswith('- '):
            continue
        name = statement[2:].split(None, 1)[0]
        pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', statement.split('+', 1)[0])
        if any(STATION.match(inst.replace('\\', '')) and pin == 'D' for inst, pin in pins):
            nets[name] = ' '.join(statement.split())
    return nets


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: station_run_compare.py START_DEF ECO_DEF')
    before = station_nets(sys.argv[1])
    after = station_nets(sys.argv[2])
    if not before:
        print(f'FAIL station run: no station-to-station net in {sys.argv[1]}')
        sys.exit(1)
    missing = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    for name in missing:
        print(f'FAIL station run: {name} is gone')
    for name in added:
        print(f'FAIL station run: {name} is new')
    for name in changed:
        print(f'FAIL station run: {name} changed its connections or wiring')
    if missing or added or changed:
        sys.exit(1)
    print(f'PASS station run: {len(before)} nets with the same connections and wiring')


if __name__ == '__main__':
    main()

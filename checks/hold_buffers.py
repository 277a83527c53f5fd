#!/usr/bin/env python3
"""Hold buffers by class, from the finish stage's report, against a goal.

Usage: hold_buffers.py REPORT GOAL

REPORT is reports/9_hold_buffers.txt (class, buffers, area); its total row
must be there and equal the sum of the classes. Exit status 1 if the total
is over GOAL or the report does not parse.
"""
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, goal = sys.argv[1], int(sys.argv[2])
    counts = {}
    with open(path) as stream:
        header = stream.readline().split()
        if header[:2] != ['class', 'buffers']:
            sys.exit(f'hold_buffers: {path}: no header')
        for number, line in enumerate(stream, 2):
            fields = line.split()
            if len(fields) != 3 or not fields[1].isdigit():
                sys.exit(f'hold_buffers: {path}:{number}: cannot parse: {line.strip()}')
            counts[fields[0]] = int(fields[1])
    total = counts.pop('total', None)
    if total is None or not counts:
        sys.exit(f'hold_buffers: {path}: no total row')
    if sum(counts.values()) != total:
        sys.exit(f'hold_buffers: {path}: the classes add up to {sum(counts.values())}, not {total}')
    print('hold_buffers: ' + ', '.join(f'{name} {count}' for name, count in counts.items()))
    verdict = 'PASS' if total <= goal else 'FAIL'
    print(f'hold_buffers: {total} in all, goal {goal}: {verdict}')
    sys.exit(0 if verdict == 'PASS' else 1)


main()

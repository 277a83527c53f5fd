#!/usr/bin/env python3
"""Hold at the SRAM inputs: the flow's reading beside sign-off's, pin by pin.

Usage: hold_compare.py FLOW_REPORT SIGNOFF_STA_TSV [LIMIT_PS [AIM_PS]]

FLOW_REPORT is the flow's reports/9_sram_hold.txt (pin, kind, hold in ps);
from release 1.2 on, its slack includes the extra hold uncertainty that the
flow puts on the SRAM inputs, 4.5 ps.
SIGNOFF_STA_TSV is the table that sign-off's timing check writes for the fast
corner in the functional mode (timing/func/FF/sta.tsv in its folder): its
'slack min hold' lines give the hold slack in ns at each endpoint.

Prints, for each kind of SRAM input, the number of pins, the worst readings
and the largest amount by which the flow reads a pin better than sign-off,
over the pins that sign-off reads under LIMIT_PS (default 30 ps, the pins that
hold repair acts on). With AIM_PS, the worst pin at sign-off must read at
least that, or the exit status is 1. A pin of either file missing from the
other, or a line that does not parse, stops the script with exit status 1.
"""
import sys


def read_flow(path):
    pins = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith('#') or not line.strip():
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 3:
                sys.exit(f'{path}:{number}: cannot parse: {line.strip()}')
            pins[fields[0]] = (fields[1], float(fields[2]))
    return pins


def read_signoff(path):
    pins = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[:3] != ['slack', 'min', 'hold']:
                continue
            if len(fields) < 6:
                sys.exit(f'{path}:{number}: cannot parse: {line.strip()}')
            pin = fields[5]
            slack = float(fields[4]) * 1000.0
            if pin not in pins or slack < pins[pin]:
                pins[pin] = slack
    return pins


def main():
    if len(sys.argv) not in (3, 4, 5):
        sys.exit(__doc__)
    limit = float(sys.argv[3]) if len(sys.argv) >= 4 else 30.0
    aim = float(sys.argv[4]) if len(sys.argv) == 5 else None
    flow = read_flow(sys.argv[1])
    signoff = read_signoff(sys.argv[2])
    if not flow:
        sys.exit(f'{sys.argv[1]}: no pins')
    missing = [pin for pin in flow if pin not in signoff]
    if missing:
        sys.exit(f'{len(missing)} pins of the flow have no hold slack in sign-off, such as {missing[0]}')
    by_kind = {}
    for pin, (kind, slack) in flow.items():
        by_kind.setdefault(kind, []).append((pin, slack, signoff[pin]))
    print(f'{"kind":8} {"pins":>5} {"flow worst":>11} {"signoff worst":>14} {"pins under":>11} '
          f'{"largest flow - signoff":>23}  at')
    for kind in sorted(by_kind):
        rows = by_kind[kind]
        near = [row for row in rows if row[2] < limit]
        worst_flow = min(row[1] for row in rows)
        worst_signoff = min(row[2] for row in rows)
        if near:
            pin, fs, ss = max(near, key=lambda row: row[1] - row[2])
            print(f'{kind:8} {len(rows):5} {worst_flow:11.2f} {worst_signoff:14.2f} {len(near):11} '
                  f'{fs - ss:23.2f}  {pin} ({fs:.2f} / {ss:.2f})')
        else:
            print(f'{kind:8} {len(rows):5} {worst_flow:11.2f} {worst_signoff:14.2f} {0:11} {"-":>23}')
    if aim is not None:
        worst = min(row[2] for rows in by_kind.values() for row in rows)
        verdict = 'PASS' if worst >= aim else 'FAIL'
        print(f'hold_compare: worst SRAM input at sign-off {worst:.2f} ps, aim {aim:.0f} ps: {verdict}')
        if verdict == 'FAIL':
            sys.exit(1)


if __name__ == '__main__':
    main()

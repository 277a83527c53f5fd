#!/usr/bin/env python3
"""Setup slack on the flow's global-route estimates beside sign-off's at SS.

Usage: setup_compare.py FLOW_TABLE SIGNOFF_STA_TSV [LIMIT_PS]

FLOW_TABLE holds one line an endpoint (pin, slack in ps) from
checks/setup_endpoints.tcl. SIGNOFF_STA_TSV is the table that sign-off's
timing check writes for the slow corner in the functional mode; its
'slack max setup' lines give the setup slack in ns at each endpoint.

Over the endpoints that sign-off reads under LIMIT_PS (default 150 ps), prints
how much better the flow reads them than sign-off: the largest difference,
its endpoint and the spread. More than one in a hundred of sign-off's endpoints
missing from the flow's list, or a line that does not parse, stops the script
with exit status 1.
"""
import sys


def fail(message):
    sys.exit(f'setup_compare: {message}')


def read_flow(path):
    slacks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip('\n').split('\t')
            try:
                slacks[fields[0]] = float(fields[1])
            except (IndexError, ValueError):
                fail(f'{path}:{number}: cannot parse: {line.strip()}')
    if not slacks:
        fail(f'{path} holds no endpoint')
    return slacks


def read_signoff(path):
    slacks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[:3] != ['slack', 'max', 'setup']:
                continue
            try:
                slack = float(fields[4]) * 1000.0
            except (IndexError, ValueError):
                fail(f'{path}:{number}: cannot parse: {line.strip()}')
            pin = fields[5]
            slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        fail(f'{path} holds no setup slack')
    return slacks


def main():
    if len(sys.argv) not in (3, 4):
        fail('usage: setup_compare.py FLOW_TABLE SIGNOFF_STA_TSV [LIMIT_PS]')
    flow = read_flow(sys.argv[1])
    signoff = read_signoff(sys.argv[2])
    limit = float(sys.argv[3]) if len(sys.argv) == 4 else 150.0

    near = sorted(pin for pin, slack in signoff.items() if slack < limit)
    # A layout changed in metal after the flow's stage (release 1.2) has a few
    # endpoints that the stage's database lacks. They are named, and more than
    # one in a hundred stops the comparison.
    missing = [pin for pin in near if pin not in flow]
    if len(missing) * 100 > len(near):
        fail(f'{len(missing)} of {len(near)} endpoints under {limit:.0f} ps at sign-off have no flow reading, '
             f'e.g. {missing[0]}')
    for pin in missing:
        print(f'setup_compare: not compared, no flow reading: {pin}')
    near = [pin for pin in near if pin in flow]
    if not near:
        fail(f'no endpoint under {limit:.0f} ps at sign-off')

    differences = sorted((flow[pin] - signoff[pin], pin) for pin in near)
    worst_flow = min(flow[pin] for pin in near)
    worst_signoff = min(signoff[pin] for pin in near)
    count = len(differences)
    print(f'setup_compare: {count} endpoints under {limit:.0f} ps at sign-off')
    print(f'setup_compare: worst slack, flow {worst_flow:.1f} ps, sign-off {worst_signoff:.1f} ps')
    for share in (0.5, 0.9, 0.99):
        print(f'setup_compare: flow minus sign-off, {share:.0%} of endpoints at most '
              f'{differences[min(count - 1, int(share * count))][0]:+.1f} ps')
    largest, pin = differences[-1]
    print(f'setup_compare: largest flow minus sign-off {largest:+.1f} ps at {pin} '
          f'(flow {flow[pin]:.1f}, sign-off {signoff[pin]:.1f})')


main()

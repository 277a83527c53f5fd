#!/usr/bin/env python3
"""Gives the registers of the synthesized netlist the names of sign-off's RTL reader.

Usage: register_names.py BUILT_RECORD NAMES_RECORD NETLIST LADDER

BUILT_RECORD is the register record (write_register_record -declared) of the
synthesis that built NETLIST; NAMES_RECORD is that of the second run of
tools/synth.tcl, which reads the RTL with the bits of unpacked arrays named
as sign-off's reader names them. Both name each bit of the RTL by element,
so a bit's two instance names pair through it. Every register instance of
NETLIST that holds a bit of an array of two or more unpacked dimensions, and
whose name differs, is renamed, in NETLIST, in the stage ladder that
guides the equivalence check (LADDER, third column) and in BUILT_RECORD, all
in place.

The script stops with exit status 1, and changes nothing, if the records
differ in their bits or in a bit's fate, if an instance name is not unique,
if a renamed instance is not found exactly once in NETLIST, if a new name is
already taken, or if a line does not parse.
"""
import re
import sys


def read_record(path):
    bits = {}
    header = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith('#'):
                header.append(line)
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                sys.exit(f'{path}:{number}: cannot parse: {line.rstrip()}')
            if fields[0] in bits:
                sys.exit(f'{path}:{number}: bit {fields[0]} twice')
            bits[fields[0]] = fields
    if not bits:
        sys.exit(f'{path}: no registers')
    return header, bits


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    built_path, names_path, netlist_path, ladder_path = sys.argv[1:]
    header, built = read_record(built_path)
    _, names = read_record(names_path)

    if set(built) != set(names):
        only = sorted(set(built) ^ set(names))
        sys.exit(f'records differ in {len(only)} bits, such as {only[0]}')
    renames = {}
    for bit, fields in built.items():
        other = names[bit]
        if fields[1] != other[1]:
            sys.exit(f'bit {bit} is {fields[1]} in the build and {other[1]} in the names run')
        if fields[1] != 'kept':
            continue
        old, new = fields[2], other[2]
        if old == '-' or new == '-':
            sys.exit(f'bit {bit} is kept without an instance')
        if old in renames:
            sys.exit(f'instance {old} holds two bits')
        # Only bits of arrays of two or more unpacked dimensions: the bit's
        # name by element then has three indexes or more (product[0][1][1][14]).
        # The other differences of the second run (rows of one-dimensional
        # arrays joined, the name of a wire that copies a register) are not
        # the RTL reader's, which names those as the first run does.
        if len(re.findall(r'\[\d+\]', bit.rsplit('.', 1)[-1])) < 3:
            new = old
        renames[old] = new
    if len(set(renames.values())) != len(renames):
        sys.exit('two registers would get one name')
    renames = {old: new for old, new in renames.items() if old != new}

    # The netlist writes each instance as an escaped identifier ended by a space.
    with open(netlist_path) as stream:
        netlist = stream.read()
    counts = {}
    pattern = re.compile(r'\\(\S+) ')

    def count(match):
        name = match.group(1)
        if name in renames:
            counts[name] = counts.get(name, 0) + 1
        return match.group(0)

    pattern.sub(count, netlist)
    missing = [name for name in renames if counts.get(name, 0) != 1]
    if missing:
        sys.exit(f'{len(missing)} registers are not found exactly once in {netlist_path}, such as {missing[0]}')
    taken = set(renames.values()) - set(renames)
    present = {match.group(1) for match in pattern.finditer(netlist)}
    clashes = sorted(taken & present)
    if clashes:
        sys.exit(f'{len(clashes)} new names are taken already, such as {clashes[0]}')

    netlist = pattern.sub(lambda m: '\\' + renames.get(m.group(1), m.group(1)) + ' ', netlist)

    ladder_lines = []
    with open(ladder_path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip('\n').split('\t')
            if not line.startswith('#') and len(fields) >= 3 and fields[2] in renames:
                fields[2] = renames[fields[2]]
                line = '\t'.join(fields) + '\n'
            ladder_lines.append(line)

    with open(netlist_path, 'w') as stream:
        stream.write(netlist)
    with open(ladder_path, 'w') as stream:
        stream.writelines(ladder_lines)
    with open(built_path, 'w') as stream:
        stream.writelines(header)
        for fields in built.values():
            if fields[2] in renames:
                fields = fields[:2] + [renames[fields[2]]] + fields[3:]
            stream.write('\t'.join(fields) + '\n')
    print(f'register names: {len(renames)} of {len(built)} register bits renamed as the RTL reader names them')


if __name__ == '__main__':
    main()

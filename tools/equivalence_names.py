#!/usr/bin/env python3
"""Names the registers of a final netlist for the equivalence job.

Usage: equivalence_names.py RECORD LADDER NETLIST OUT_NETLIST OUT_LADDER [ECO_REGISTERS]

The synthesis renames the bits of arrays of two or more unpacked dimensions
to the names that sign-off's RTL reader gives them (tools/register_names.py),
while the equivalence job's reference and the synthesis stages that guide it
name them by element, as the synthesis built them. For the job alone, this
script writes a copy of NETLIST and of the stage ladder LADDER with those
register instances named by element again, from the register record RECORD
of the synthesis that built the netlist (the element's name and the cell
suffix of the instance). ECO_REGISTERS, from the metal-only change, lists the
spare flops that now hold registers of the changed RTL, a line each as
'SPARE NAME'; the copy of the netlist gives them those names. Only instance
names change: no cell, pin or net.

The script stops with exit status 1 and writes nothing if a line of a file
does not parse, if a renamed instance is not found exactly once in NETLIST,
if a new name is already taken there, or if two instances would get one name.
"""
import re
import sys


def fail(message):
    sys.exit(f'equivalence_names: {message}')


def element_names(record_path):
    renames = {}
    with open(record_path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith('#'):
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                fail(f'{record_path}:{number}: cannot parse: {line.rstrip()}')
            bit, fate, instance = fields[:3]
            if fate != 'kept':
                continue
            # The bits that tools/register_names.py renames: arrays of two or
            # more unpacked dimensions, named by element with three indexes
            # or more.
            if len(re.findall(r'\[\d+\]', bit.rsplit('.', 1)[-1])) < 3:
                continue
            match = re.fullmatch(r'(.*\])(\$[^\]\s]+)', instance)
            if not match:
                fail(f'{record_path}:{number}: cannot parse the instance {instance}')
            element = bit + match.group(2)
            if element != instance:
                renames[instance] = element
    if not renames:
        fail(f'{record_path}: no register named by the RTL reader')
    return renames


def eco_names(path):
    renames = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 2:
                fail(f'{path}:{number}: cannot parse: {line.rstrip()}')
            if fields[0] in renames:
                fail(f'{path}:{number}: {fields[0]} twice')
            renames[fields[0]] = fields[1]
    if not renames:
        fail(f'{path}: empty')
    return renames


def main():
    if len(sys.argv) not in (6, 7):
        sys.exit(__doc__)
    record_path, ladder_path, netlist_path, out_netlist, out_ladder = sys.argv[1:6]
    renames = element_names(record_path)
    if len(sys.argv) == 7:
        for old, new in eco_names(sys.argv[6]).items():
            if old in renames:
                fail(f'{old} is renamed twice')
            renames[old] = new
    if len(set(renames.values())) != len(renames):
        fail('two instances would get one name')

    with open(netlist_path) as stream:
        netlist = stream.read()
    # An instance name stands after its cell name, plain or escaped (ended by
    # white space), and before the opening parenthesis of its pins.
    pattern = re.compile(r'^(\s*\w+\s+)(\\\S+|\w+)(\s*)(?=\()', re.M)
    counts = {}
    present = set()
    for match in pattern.finditer(netlist):
        name = match.group(2)
        name = name[1:] if name.startswith('\\') else name
        present.add(name)
        counts[name] = counts.get(name, 0) + 1
    missing = [name for name in renames if counts.get(name, 0) != 1]
    if missing:
        fail(f'{len(missing)} instances are not found exactly once in {netlist_path}, such as {missing[0]}')
    clashes = sorted((set(renames.values()) - set(renames)) & present)
    if clashes:
        fail(f'{len(clashes)} new names are taken already, such as {clashes[0]}')

    def rename(match):
        name = match.group(2)
        name = name[1:] if name.startswith('\\') else name
        if name not in renames:
            return match.group(0)
        # An escaped name needs white space before the parenthesis.
        return match.group(1) + '\\' + renames[name] + (match.group(3) or ' ')

    netlist = pattern.sub(rename, netlist)

    ladder = []
    with open(ladder_path) as stream:
        for line in stream:
            fields = line.rstrip('\n').split('\t')
            if not line.startswith('#') and len(fields) >= 3 and fields[2] in renames:
                fields[2] = renames[fields[2]]
                line = '\t'.join(fields) + '\n'
            ladder.append(line)

    with open(out_netlist, 'w') as stream:
        stream.write(netlist)
    with open(out_ladder, 'w') as stream:
        stream.writelines(ladder)
    print(f'equivalence names: {len(renames)} register instances named as the reference names them')


if __name__ == '__main__':
    main()

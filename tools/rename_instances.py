#!/usr/bin/env python3
"""Rename instances of a gate netlist in place, from a file of 'old new' lines,
so that the equivalence job pairs a spare flop that a change put to use with
the register of the RTL that it implements."""
import re
import sys

netlist, mapping = sys.argv[1:3]
text = open(netlist).read()
for line in open(mapping):
    if not line.strip():
        continue
    old, new = line.split()
    escaped = "\\" + new + " "
    text, count = re.subn(r"(?m)^(\s+\S+\s+)%s(\s*\()" % re.escape(old), lambda match: match.group(1) + escaped + match.group(2), text)
    if count != 1:
        sys.exit(f"rename_instances: {old} found {count} times in {netlist}")
open(netlist, "w").write(text)

#!/usr/bin/env python3
"""Broken copies of a routed layout for the ECO comparison test.

Usage: make_inputs.py DEF GDS WORK_DIR

Writes moved.def and moved.gds (one cell a site to the right), added.def and
added.gds (one more cell beside it) and cut_short.def (the first half).
"""

import pathlib
import re
import sys

import klayout.db as db

SITE = 54
ADDED = "eco_test_added"

def_path, gds_path, work = sys.argv[1], sys.argv[2], pathlib.Path(sys.argv[3])
work.mkdir(parents=True, exist_ok=True)
text = pathlib.Path(def_path).read_text(encoding="latin-1")

# The cell to move: the first tie cell, else the first logic cell
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
placement = re.compile(r"^ *- (\S+) (\S+) (.*)\+ PLACED \( (-?\d+) (-?\d+) \) (\w+) ;$", re.M)
tie = logic = None
for match in placement.finditer(text, start, end):
    if match.group(2).startswith("TIE"):
        tie = match
        break
    if logic is None and not re.match(r"FILLER|DECAP|TAPCELL", match.group(2)):
        logic = match
chosen = tie or logic
if chosen is None:
    sys.exit("make_inputs: no placed logic cell in " + def_path)
name, master, x, y, orientation = (chosen.group(1), chosen.group(2), int(chosen.group(4)),
                                   int(chosen.group(5)), chosen.group(6))
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
print("make_inputs: moving %s (%s) from (%d, %d) by %d" % (name, master, x, y, SITE))

# DEF copies
moved_line = "    - %s %s %s+ PLACED ( %d %d ) %s ;" % (name, master, chosen.group(3), x + SITE, y, orientation)
moved = text[:chosen.start()] + moved_line + text[chosen.end():]
(work / "moved.def").write_text(moved, encoding="latin-1")

count = re.compile(r"^COMPONENTS (\d+) ;$", re.M)
header = count.search(text)
added_line = "    - %s %s + PLACED ( %d %d ) %s ;\n" % (ADDED, master, x + 10 * SITE, y, orientation)
added = (text[:header.start()] + "COMPONENTS %d ;\n" % (int(header.group(1)) + 1) + added_line +
         text[header.end() + 1:])
(work / "added.def").write_text(added, encoding="latin-1")

(work / "cut_short.def").write_text(text[:len(text) // 2], encoding="latin-1")

# GDS copies: the instance carries the component name as property 1
layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
instance = None
for candidate in top.each_inst():
    if candidate.property(1) == name:
        instance = candidate
        break
if instance is None:
    sys.exit("make_inputs: no instance named %s in %s" % (name, gds_path))
step = round(SITE / units / layout.dbu)
original = instance.trans

instance.transform(db.Trans(step, 0))
layout.write(str(work / "moved.gds"))
instance.trans = original

copy = db.CellInstArray(instance.cell_index, db.Trans(10 * step, 0) * original)
top.insert(copy).set_property(1, ADDED)
layout.write(str(work / "added.gds"))
print("make_inputs: wrote moved, added and cut_short inputs in %s" % work)

#!/usr/bin/env python3
"""Mark the spare clusters, revision ties and SRAM clock gates of a DEF on its picture.

Usage: picture_marks.py LAYOUT.def PICTURE.png OUT.png
The picture must show the die with 4 um around it (flow/picture.tcl).
"""

import re
import subprocess
import sys

MARGIN = 4.0


def main():
    def_path, picture, out = sys.argv[1:4]
    units = 1000.0
    die = None
    boxes = {}
    section = None
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif section and (line.startswith("    - spare_c") or line.startswith("    - revision_bit")
                              or ".u_clock_gate.u_cell " in line):
                words = line.split()
                name = words[1]
                x, y = float(words[words.index("(") + 1]) / units, float(words[words.index("(") + 2]) / units
                if name.startswith("spare_c"):
                    group = name[:9]
                elif name.startswith("revision_bit"):
                    group = "revision"
                else:
                    group = "gate " + name
                low_x, low_y, high_x, high_y = boxes.get(group, (x, y, x, y))
                boxes[group] = (min(low_x, x), min(low_y, y), max(high_x, x + 1.0), max(high_y, y + 0.27))
    if die is None or not boxes:
        sys.exit(f"picture_marks: no die or no spares in {def_path}")

    size = subprocess.run(["identify", "-format", "%w %h", picture], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())
    scale = width / (die[0] + 2 * MARGIN)

    def pixel(x, y):
        return (x + MARGIN) * scale, height - (y + MARGIN) * scale

    draws = []
    for group, (low_x, low_y, high_x, high_y) in sorted(boxes.items()):
        left, bottom = pixel(low_x - 1.5, low_y - 1.5)
        right, top = pixel(high_x + 1.5, high_y + 1.5)
        if group.startswith("gate "):
            # Each gate is about one cell: drawn filled, so that it shows over the wires
            draws += ["-stroke", "black", "-strokewidth", "1", "-fill", "yellow",
                      "-draw", f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}"]
            continue
        colour = "orange" if group == "revision" else "white"
        draws += ["-stroke", colour, "-strokewidth", "3", "-fill", "none",
                  "-draw", f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}"]
    subprocess.run(["convert", picture, *draws, out], check=True)
    gates = sum(group.startswith("gate ") for group in boxes)
    clusters = sum(group.startswith("spare_c") for group in boxes)
    print(f"picture_marks: {clusters} spare clusters, the revision ties and {gates} SRAM clock gates marked")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Splice the routed nets of the ECO's routing session into the edited DEF."""

import sys


def net_blocks(lines):
    """Yield (name, first, last) line ranges of the NETS section's entries."""
    inside = False
    first = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("NETS "):
            inside = True
            continue
        if not inside:
            continue
        if stripped == "END NETS":
            return
        if stripped.startswith("- "):
            first = number
            name = stripped.split()[1]
        if first is not None and stripped.endswith(";"):
            yield name, first, number
            first = None
    raise SystemExit("eco splice: no END NETS")


def supply_pins_last(lines):
    """Move the supply pins to the end of PINS.

    The DEF lists them first, but the base's database holds them after the
    signal pins, and the abstract lists pins in database order. Read back in
    this order, the release's abstract matches the base's line for line.
    """
    start = next(number for number, line in enumerate(lines) if line.startswith("PINS "))
    end = next(number for number in range(start, len(lines)) if lines[number].startswith("END PINS"))
    entries = []
    for number in range(start + 1, end):
        if lines[number].startswith("    - "):
            entries.append([])
        if not entries:
            raise SystemExit(f"eco splice: unexpected line {number + 1} in PINS")
        entries[-1].append(lines[number])
    supply = [entry for entry in entries if "+ SPECIAL" in entry[0]]
    signal = [entry for entry in entries if "+ SPECIAL" not in entry[0]]
    if len(supply) != 2:
        raise SystemExit(f"eco splice: {len(supply)} supply pins, VDD and VSS expected")
    body = [line for entry in signal + supply for line in entry]
    return lines[:start + 1] + body + lines[end:]


def main():
    edited_path, routed_path, nets_path, out_path = sys.argv[1:5]
    with open(nets_path) as stream:
        wanted = {line.strip() for line in stream if line.strip()}
    with open(routed_path) as stream:
        routed_lines = stream.readlines()
    routed = {}
    for name, first, last in net_blocks(routed_lines):
        if name in wanted:
            routed[name] = routed_lines[first:last + 1]
    missing = wanted - routed.keys()
    if missing:
        raise SystemExit(f"eco splice: {len(missing)} changed nets not in the routed DEF, such as {sorted(missing)[0]}")

    with open(edited_path) as stream:
        lines = stream.readlines()
    spans = {name: (first, last) for name, first, last in net_blocks(lines) if name in wanted}
    missing = wanted - spans.keys()
    if missing:
        raise SystemExit(f"eco splice: {len(missing)} changed nets not in the edited DEF, such as {sorted(missing)[0]}")

    out = []
    position = 0
    for name, (first, last) in sorted(spans.items(), key=lambda item: item[1][0]):
        out.extend(lines[position:first])
        out.extend(routed[name])
        position = last + 1
    out.extend(lines[position:])
    out = supply_pins_last(out)
    with open(out_path, "w") as stream:
        stream.writelines(out)
    print(f"eco splice: {len(spans)} nets spliced into {out_path}")


if __name__ == "__main__":
    main()

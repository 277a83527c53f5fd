#!/usr/bin/env python3
"""Print sign-off figures of several runs side by side, as an RST table.

Usage: figures.py LABEL=build/signoff/NAME/report.json ...
"""

import json
import sys

ROWS = [
    ("Verdict", None, None),
    ("Synthesized cells", "synth_cells", "{:,.0f}"),
    ("Placed cells", "placed_cells", "{:,.0f}"),
    ("Cell area, um2", "cell_area_um2", "{:,.1f}"),
    ("Utilization", "utilisation_pct", "{:.1f}%"),
    ("Die area, um2", "die_area_um2", "{:,.0f}"),
    ("Wire length, um", "wire_length_um", "{:,.0f}"),
    ("Power, workload, mW", "power_mw", "{:.1f}"),
    ("SRAMs, mW", "macro_power_mw", "{:.1f}"),
    ("Registers, mW", "sequential_power_mw", "{:.1f}"),
    ("Logic, mW", "combinational_power_mw", "{:.1f}"),
    ("Clock network, mW", "clock_power_mw", "{:.1f}"),
    ("Leakage, mW", "leakage_power_mw", "{:.2f}"),
    ("Setup, func, SS, ps", "setup_slack_func_SS_ns", "{:+.1f}", 1000),
    ("Hold, func, FF, ps", "hold_slack_func_FF_ns", "{:+.1f}", 1000),
    ("Setup, shift, SS, ps", "setup_slack_shift_SS_ns", "{:+.1f}", 1000),
    ("Static drop, worst rail", "ir_drop_pct", "{:.2f}%"),
    ("Static drop, mV", "ir_drop_mv", "{:.1f}"),
    ("Router markers", "router_violations", "{:.0f}"),
    ("DRC violations", "drc_violations", "{:.0f}"),
    ("Lines, branches covered", ("lines_percent", "branches_percent"), "{:.1f}%"),
    ("Mutants, control mutants caught", ("mutants_percent", "control_mutants_percent"), "{:.0f}%"),
]


def value(report, row):
    label, key, form = row[:3]
    scale = row[3] if len(row) > 3 else 1
    figures = report["figures"]
    if key is None:
        passed = sum(1 for check in report["checks"].values() if check.get("status") == "pass")
        return f"{report['verdict']} ({passed})"
    keys = key if isinstance(key, tuple) else (key,)
    if any(name not in figures for name in keys):
        return "."
    return ", ".join(form.format(figures[name] * scale) for name in keys)


def main():
    runs = []
    for argument in sys.argv[1:]:
        label, path = argument.split("=", 1)
        with open(path) as stream:
            runs.append((label, json.load(stream)))
    if not runs:
        sys.exit(__doc__)
    table = [["Figure"] + [label for label, _ in runs]]
    for row in ROWS:
        table.append([row[0]] + [value(report, row) for _, report in runs])
    widths = [max(len(line[column]) for line in table) for column in range(len(table[0]))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip())
    print(rule)
    for line in table[1:]:
        print(" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()

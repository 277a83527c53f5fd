#!/usr/bin/env python3
"""Power of each SRAM macro by pin class, from a sign-off power run."""

import argparse
import gzip
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

GENERATOR = "doc/power/sram_power.py"
PIN_CLASS = {"clk": "clock", "ce_in": "control", "we_in": "control", "addr_in": "control",
             "wd_in": "data", "rd_out": "read"}
TOLERANCE = 0.01
UNIT_SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
CAP_UNIT = r"\(?([\d.]+),([fp])f\)?"


class InputFault(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise InputFault(f"missing input {path}")
    return path


def read_text(path):
    path = need(path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


def plain(name):
    return name.replace("\\", "")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputFault(f"{where}: '{text}' is not a number") from None


def unit(text, pattern, where):
    match = re.fullmatch(pattern, text.replace(" ", ""), re.I)
    if not match or match.group(2).lower() not in UNIT_SCALE:
        raise InputFault(f"{where}: unit '{text}' not understood")
    return float(match.group(1)) * UNIT_SCALE[match.group(2).lower()]


def mw(watts, digits=3):
    return f"{watts * 1e3:.{digits}f}"


# Liberty

LIBERTY_TOKEN = re.compile(
    r'\s*(?:(\w+)\s*\(([^)]*)\)\s*(\{|;)?'
    r'|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;'
    r'|(\}))')
END = re.compile(r"\s*\Z")


def parse_liberty(path, text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = {"kind": "file", "args": "", "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while not END.match(text, position):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise InputFault(f"{path}: cannot parse near line {text.count(chr(10), 0, position) + 1}")
        group, args, opener, name, value, closer = match.groups()
        if closer:
            if len(stack) == 1:
                raise InputFault(f"{path}: unbalanced braces")
            stack.pop()
        elif opener == "{":
            child = {"kind": group, "args": args.strip().strip('"'), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(child)
            stack.append(child)
        elif group:
            stack[-1]["attrs"][group] = args.strip()
        else:
            stack[-1]["attrs"][name] = value.strip('"')
        position = match.end()
    if len(stack) != 1:
        raise InputFault(f"{path}: ends inside a group")
    return only(children(root, "library"), f"{path}: library")


def children(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def only(groups, where):
    if len(groups) != 1:
        raise InputFault(f"{where}: expected exactly one, found {len(groups)}")
    return groups[0]


def attribute(group, name, where):
    if name not in group["attrs"]:
        raise InputFault(f"{where}: no {name}")
    return group["attrs"][name]


def flat_energy(group, where):
    values = [number(value, where) for value in re.findall(r"[^\s\",]+", attribute(group, "values", where))]
    if not values or len(set(values)) != 1:
        raise InputFault(f"{where}: energy table depends on slew, which is not modelled")
    return values[0]


class Macro:
    """One fakeram kind as the power check read it."""

    def __init__(self, path, library):
        cell = only(children(library, "cell"), f"{path}: cell")
        self.name = cell["args"]
        self.path = path
        self.voltage = number(attribute(library, "nom_voltage", path), f"{path} nom_voltage")
        volt = unit(attribute(library, "voltage_unit", path), r"([\d.]+)(\w?)V", path)
        cap_scale = unit(attribute(library, "capacitive_load_unit", path), CAP_UNIT, path)
        leakage_scale = unit(attribute(library, "leakage_power_unit", path), r"([\d.]+)(\w?)W", path)
        self.leakage = number(attribute(cell, "cell_leakage_power", path), path) * leakage_scale
        energy_scale = volt * volt * cap_scale
        widths = {kind["args"]: int(attribute(kind, "bit_width", path)) for kind in children(library, "type")}

        self.pins = {}
        for group in children(cell, "pin") + children(cell, "bus"):
            base = group["args"]
            where = f"{path} {base}"
            if base not in PIN_CLASS:
                raise InputFault(f"{where}: pin has no class")
            direction = attribute(group, "direction", where)
            bits = [base]
            if group["kind"] == "bus":
                bus_type = attribute(group, "bus_type", where)
                if bus_type not in widths:
                    raise InputFault(f"{where}: no type {bus_type}")
                bits = [f"{base}[{index}]" for index in range(widths[bus_type])]
            energies = []
            for power in children(group, "internal_power"):
                if direction != "input":
                    raise InputFault(f"{where}: internal power of an output is not modelled")
                rise = flat_energy(only(children(power, "rise_power"), where), where)
                fall = flat_energy(only(children(power, "fall_power"), where), where)
                energies.append(((rise + fall) / 2 * energy_scale, power["attrs"].get("when")))
            cap = 0.0
            if direction == "input":
                cap = number(attribute(group, "capacitance", where), where) * cap_scale
            # The power check puts no internal power on bus pins (addr_in, wd_in): its
            # internal figure is clk, ce_in and we_in alone. Keep bus energies apart so
            # the rows still add up to instances.tsv.
            for bit in bits:
                self.pins[bit] = {"class": PIN_CLASS[base], "direction": direction, "cap": cap,
                                  "energies": energies, "counted": group["kind"] == "pin"}
        missing = set(PIN_CLASS) - {re.sub(r"\[\d+\]$", "", pin) for pin in self.pins}
        if missing:
            raise InputFault(f"{path}: no pin {', '.join(sorted(missing))}")


def when_duty(when, instance, activity, where):
    # Only a pin or its inverse is handled, which is all the fakeram views use.
    if not when:
        return 1.0
    match = re.fullmatch(r"(!?)(\w+)", re.sub(r"[\s()]", "", when))
    if not match:
        raise InputFault(f"{where}: when '{when}' not understood")
    duty = activity_of(activity, f"{instance}.{match.group(2)}")[1]
    return 1.0 - duty if match.group(1) else duty


STANDARD_TOKEN = re.compile(
    r'\b(?:(cell|pin)\s*\(\s*"?([^")]+?)"?\s*\)'
    r'|(capacitance|nom_voltage)\s*:\s*([^;]+);'
    r'|capacitive_load_unit\s*(\([^)]*\)))')


def scan_standard_cells(path, text, pins):
    """Input capacitance (F) of every standard cell pin, by (cell, pin)."""
    cell = pin = scale = voltage = None
    for match in STANDARD_TOKEN.finditer(text):
        group, name, key, value, cap_unit = match.groups()
        if group == "cell":
            cell, pin = name, None
        elif group == "pin":
            pin = name
            pins[(cell, pin)] = None
        elif cap_unit:
            scale = unit(cap_unit, CAP_UNIT, path)
        elif key == "nom_voltage":
            voltage = number(value, f"{path} nom_voltage")
        elif pin and key == "capacitance":
            if scale is None:
                raise InputFault(f"{path}: pin capacitance before capacitive_load_unit")
            pins[(cell, pin)] = number(value, f"{path} {cell}/{pin}") * scale
    if voltage is None:
        raise InputFault(f"{path}: no nom_voltage")
    return voltage


# Power check and its results

def read_power_script(path):
    text = read_text(path)
    found = {}
    for name in ("libs", "spef", "annotate"):
        match = re.search(rf"^set ::so::{name} (.+)$", text, re.M)
        found[name] = re.findall(r'"([^"]*)"', match.group(1)) if match else []
        if not found[name] or not all(found[name]):
            raise InputFault(f"{path}: ::so::{name} names no file")
    return found["libs"], found["spef"][0], found["annotate"][0]


def read_instances(path):
    rows = {}
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputFault(f"{path}: unexpected header {header}")
        for line_number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            if len(fields) != 6:
                raise InputFault(f"{where}: expected 6 columns, found {len(fields)}")
            if fields[1].startswith("fakeram"):
                internal, switching, leakage = (number(field, where) for field in fields[2:5])
                rows[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                                   "leakage": leakage}
    if not rows:
        raise InputFault(f"{path}: no fakeram rows")
    return rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    activity = {}
    with open(need(path)) as stream:
        for line_number, line in enumerate(stream, 1):
            if not line.startswith("set "):
                continue
            where = f"{path}:{line_number}"
            match = ACTIVITY_LINE.fullmatch(line.rstrip("\n"))
            if not match:
                raise InputFault(f"{where}: activity line not understood")
            activity[plain(match.group(1))] = (number(match.group(2), where), number(match.group(3), where))
    return activity


def activity_of(activity, pin):
    if pin not in activity:
        raise InputFault(f"no activity for {pin}")
    return activity[pin]


# Netlist and parasitics

def read_macro_nets(path, kinds):
    """Kind and net of every bit, by macro instance."""
    text = read_text(path)
    macros = {}
    pattern = rf"^\s*({'|'.join(map(re.escape, kinds))})\s+(\\\S+\s|\S+)\s*\((.*?)\);"
    for match in re.finditer(pattern, text, re.M | re.S):
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^)]*?)\s*\)", match.group(3)):
            nets = [plain(token.strip()) for token in expression.strip("{}").split(",")]
            if "" in nets:
                raise InputFault(f"{path}: {plain(match.group(2).strip())}.{pin} is not connected")
            if expression.startswith("{"):
                connections.update({f"{pin}[{index}]": net for index, net in enumerate(reversed(nets))})
            else:
                connections[pin] = nets[0]
        macros[plain(match.group(2).strip())] = (match.group(1), connections)
    return macros


def read_spef(path, wanted):
    """Total capacitance (F) and connections of the wanted nets."""
    names = {}
    nets = {}
    scale = delimiter = current = None
    in_map = False
    with open(need(path)) as stream:
        for line_number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            where = f"{path}:{line_number}"
            keyword = fields[0]
            if keyword == "*C_UNIT":
                scale = unit("".join(fields[1:]), r"([\d.]+)(\w?)F", where)
            elif keyword == "*DELIMITER":
                delimiter = fields[1]
            elif keyword == "*NAME_MAP":
                in_map = True
            elif in_map and keyword[1:].isdigit():
                if len(fields) != 2:
                    raise InputFault(f"{where}: name map line not understood")
                names[keyword] = fields[1]
            elif keyword == "*D_NET":
                in_map = False
                if len(fields) != 3 or scale is None or delimiter is None:
                    raise InputFault(f"{where}: D_NET line not understood")
                name = plain(names.get(fields[1], fields[1]))
                current = None
                if name in wanted:
                    current = nets[name] = {"cap": number(fields[2], where) * scale, "pins": []}
            elif current is not None and keyword == "*P":
                if len(fields) < 3:
                    raise InputFault(f"{where}: connection line not understood")
                current["pins"].append(("port", plain(names.get(fields[1], fields[1])), fields[2], None))
            elif current is not None and keyword == "*I":
                if len(fields) < 5 or fields[3] != "*D" or delimiter not in fields[1]:
                    raise InputFault(f"{where}: connection line not understood")
                instance, pin = fields[1].rsplit(delimiter, 1)
                current["pins"].append((plain(names.get(instance, instance)), plain(pin), fields[2], fields[4]))
            elif keyword == "*CAP":
                current = None
            elif keyword.startswith("*"):
                in_map = False
    absent = wanted - set(nets)
    if absent:
        raise InputFault(f"{path}: no net {sorted(absent)[0]} (of {len(absent)} missing)")
    return nets


def load_caps(net, spef, macros, cells):
    """Wire and input-pin capacitance (F) that the driver of the net switches."""
    pins = 0.0
    for instance, pin, direction, cell in spef[net]["pins"]:
        if instance == "port" and direction != "I":
            raise InputFault(f"net {net} drives port {pin}, whose load is not modelled")
        if instance == "port" or direction != "I":
            continue
        if cell in macros and pin in macros[cell].pins:
            pins += macros[cell].pins[pin]["cap"]
        elif cells.get((cell, pin)) is not None:
            pins += cells[(cell, pin)]
        else:
            raise InputFault(f"net {net}: no Liberty capacitance for {cell}/{pin}")
    return spef[net]["cap"], pins


# Power by pin class

def macro_rows(rows, netlist, macros, cells, spef, activity, estimates, voltage):
    results = []
    for instance in sorted(rows):
        kind, connections = netlist[instance]
        macro = macros[kind]
        parts = dict.fromkeys(["clock", "control", "data", "read", "control_bus", "data_bus", "free"], 0.0)
        for pin, info in macro.pins.items():
            density = activity_of(activity, f"{instance}.{pin}")[0]
            for energy, when in info["energies"]:
                duty = when_duty(when, instance, activity, f"{macro.path} {pin}")
                parts[info["class"] if info["counted"] else info["class"] + "_bus"] += energy * duty * density
                # The clock pin's power if it toggled with the clock port in every cycle
                if info["class"] == "clock":
                    parts["free"] += energy * duty * activity_of(activity, "clk")[0]
            if info["direction"] == "output":
                wire, pins = load_caps(connections[pin], spef, macros, cells)
                parts["read"] += 0.5 * (wire + pins) * voltage ** 2 * density

        internal = parts["clock"] + parts["control"] + parts["data"]
        counted = internal + parts["read"] + macro.leakage
        row = rows[instance]
        reported = row["internal"] + row["switching"] + row["leakage"]
        if abs(counted - reported) > TOLERANCE * reported:
            raise InputFault(f"{instance}: the pin classes add up to {mw(counted, 4)} mW, "
                             f"instances.tsv has {mw(reported, 4)} mW")
        results.append({"instance": instance, "kind": kind, **parts, "leakage": macro.leakage,
                        "rate": activity_of(activity, f"{instance}.ce_in")[1],
                        "counted": counted, "reported": reported, "estimate": estimates[kind] / 1e3,
                        "error": abs(counted / reported - 1),
                        "internal_error": abs(internal / row["internal"] - 1)})
    return results


def input_nets(feeds, netlist, macros, cells, spef, activity, voltage):
    """Switching power on the nets into the macros, by kind, class and wire or all."""
    nets = defaultdict(float)
    for net, users in feeds.items():
        instance, pin = users[0]
        if macros[netlist[instance][0]].pins[pin]["direction"] != "input":
            continue
        wire, pins = load_caps(net, spef, macros, cells)
        density = activity_of(activity, f"{instance}.{pin}")[0]
        # Split a net that feeds several macros evenly over them, to count it once.
        for instance, pin in users:
            kind = netlist[instance][0]
            pin_class = macros[kind].pins[pin]["class"]
            nets[(kind, pin_class, "wire")] += 0.5 * wire * voltage ** 2 * density / len(users)
            nets[(kind, pin_class, "all")] += 0.5 * (wire + pins) * voltage ** 2 * density / len(users)
    return nets


# Document

def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n"


def percent(fraction):
    return "0.001 %" if fraction < 1e-5 else f"{fraction * 100:.3f} %"


def document(run, results, nets, voltage, workload_ns, macro_figure):
    def total(key, kind=None):
        return sum(result[key] for result in results if kind in (None, result["kind"]))

    def net_total(pin_class, part, kind=None):
        return sum(value for (net_kind, net_class, net_part), value in nets.items()
                   if kind in (None, net_kind) and (net_class, net_part) == (pin_class, part))

    # Per macro
    header = ["Instance", "Kind", "Access (%)", "Clock", "Address and control", "Write data", "Read data",
              "Leakage", "Estimate", "Total", "Gating saves"]
    lines = []
    for result in results:
        lines.append([f"``{result['instance']}``", f"``{result['kind']}``", f"{result['rate'] * 100:.2f}",
                      mw(result["clock"]), mw(result["control"]), mw(result["data"]), mw(result["read"]),
                      mw(result["leakage"]), mw(result["estimate"], 2), mw(result["counted"] + result["estimate"]),
                      mw(result["free"] * (1 - result["rate"]))])
    clock_saving = sum(result["free"] * (1 - result["rate"]) for result in results)
    free_sum = sum(result["free"] for result in results)
    gated = total("clock") < 0.99 * free_sum
    estimate_saving = sum(result["estimate"] * (1 - result["rate"]) for result in results)
    liberty_sum = total("reported") * 1e3
    estimate_sum = total("estimate") * 1e3
    lines.append(["all", ".", ".", mw(total("clock")), mw(total("control")), mw(total("data")), mw(total("read")),
                  mw(total("leakage")), f"{estimate_sum:.2f}",
                  f"{total('counted') * 1e3 + estimate_sum:.3f}", mw(clock_saving)])

    # Per kind
    kind_header = ["Kind", "Macros", "Control nets, wire", "Control nets, with pins", "Data nets, wire",
                   "Data nets, with pins", "addr_in internal", "wd_in internal"]
    kind_lines = []
    for kind in sorted({result["kind"] for result in results}) + [None]:
        kind_lines.append([f"``{kind}``" if kind else "all",
                           str(sum(1 for result in results if kind in (None, result["kind"]))),
                           mw(net_total("control", "wire", kind)), mw(net_total("control", "all", kind)),
                           mw(net_total("data", "wire", kind)), mw(net_total("data", "all", kind)),
                           mw(total("control_bus", kind)), mw(total("data_bus", kind))])

    combined = liberty_sum + estimate_sum
    verdict = ("equals that sum" if abs(combined - macro_figure) < 0.001
               else f"differs from that sum by {macro_figure - combined:+.3f} mW")
    return (
        f".. Generated by {GENERATOR} from a sign-off power run; regenerate instead of editing.\n\n"
        f"These are the SRAM macros' figures in the power check of {run}, on the workload at TT "
        f"({voltage:g} V, the nom_voltage of the Liberty views) over {workload_ns / 1e3:.1f} us. Every power "
        "is in mW. The access rate is the duty of ``ce_in``, which is the share of cycles in which the macro "
        "is enabled. Read data is the switching power of the nets that ``rd_out`` drives, because the "
        "fakeram views give ``rd_out`` no internal power. The estimate is the fixed figure of "
        "[power.macro_mw], and gating saves is the power that the clock pin takes when it toggles in every "
        "cycle, times one minus the access rate.\n\n"
        + table(header, lines) +
        f"\nEach row's Liberty parts add up to its row in instances.tsv within "
        f"{percent(max(result['error'] for result in results))} (the generator stops above "
        f"{TOLERANCE * 100:g} %). The internal power agrees within "
        f"{percent(max(result['internal_error'] for result in results))} only when the bus pins ``addr_in`` "
        "and ``wd_in`` are left out. The power check counts no internal power on them, although the views "
        "give every bit an energy per transition, so address and control holds ``ce_in`` and ``we_in`` "
        "alone and write data is zero. The bus pins' Liberty power is listed in the second table.\n\n"
        f"The sign-off figure macro_power_mw is {macro_figure:.3f} mW. The Liberty sum of the {len(results)} "
        f"macros in instances.tsv is {liberty_sum:.3f} mW and the estimates add {estimate_sum:.3f} mW, "
        f"{combined:.3f} mW together, so the figure {verdict}.\n\n"
        "The nets into the macros' address, control and write-data pins switch power in the driving "
        "cells' rows, not the macros'. This is what holding the address and data of an idle macro can "
        "save. The wire columns are 0.5 C V² f with C the SPEF total of the net. The columns with pins add "
        "the input pins on the net (the macro pins among them), which is the load the power check puts on "
        "the driver. A write-data net that feeds several macros is split evenly over them. Such a net keeps "
        "switching while any of its macros is written, so its share is saved only by a hold at the macro. "
        "The last two columns are the macros' own internal power on ``addr_in`` and ``wd_in`` by the "
        "Liberty energies, which sign-off leaves out.\n\n"
        + table(kind_header, kind_lines) +
        f"\nIn all, {mw(net_total('control', 'all'))} mW switches on the address and control nets and "
        f"{mw(net_total('data', 'all'))} mW on the write-data nets.\n\n"
        + (f"The clock pins toggle only in the cycles with ``ce_in``: they take {mw(total('clock'))} mW, "
           f"where clocks in every cycle would take {mw(free_sum)} mW, so clock gating by ``ce_in`` saves "
           f"{mw(clock_saving)} mW by the Liberty model, not counting the clock gates' own power. "
           if gated else
           f"Clock gating by ``ce_in`` would save {mw(clock_saving)} mW of the {mw(total('clock'))} mW on the "
           "macros' clock pins by the Liberty model, not counting the clock gates' own power. ") +
        "If the estimates "
        f"scaled with access in the same way, they would drop by {estimate_saving * 1e3:.3f} mW of "
        f"{estimate_sum:.3f} mW, but sign-off adds them as fixed figures, so gating leaves them unchanged "
        "there.\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="folder of the power check (power.tcl, instances.tsv)")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--netlist", required=True, help="final netlist of the block")
    parser.add_argument("--limits", required=True, help="limits file with [power.macro_mw]")
    parser.add_argument("--run", required=True, help="name of the sign-off run, e.g. 'run 022'")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Power check and sign-off figures
    libraries, spef_path, activity_path = read_power_script(Path(args.power) / "power.tcl")
    rows = read_instances(Path(args.power) / "instances.tsv")
    try:
        with open(need(args.report)) as stream:
            figures = json.load(stream)["figures"]
        macro_figure = figures["macro_power_mw"]
        workload_ns = figures["workload_ns"]
    except (json.JSONDecodeError, KeyError) as fault:
        raise InputFault(f"{args.report}: {fault}") from None
    with open(need(args.limits), "rb") as stream:
        estimates = tomllib.load(stream).get("power", {}).get("macro_mw")
    if not estimates:
        raise InputFault(f"{args.limits}: no [power.macro_mw]")

    # Liberty views
    macros = {}
    cells = {}
    voltages = set()
    for path in libraries:
        text = read_text(path)
        if re.search(r"\bmemory\s*\(", text):
            macro = Macro(path, parse_liberty(path, text))
            macros[macro.name] = macro
            voltages.add(macro.voltage)
        else:
            voltages.add(scan_standard_cells(path, text, cells))
    if len(voltages) != 1:
        raise InputFault(f"the Liberty files disagree on nom_voltage: {sorted(voltages)}")
    voltage = voltages.pop()
    for instance, row in rows.items():
        if row["cell"] not in macros or row["cell"] not in estimates:
            raise InputFault(f"{instance}: unknown macro kind {row['cell']} "
                             "(needs a Liberty view and an entry in [power.macro_mw])")

    # Connections
    activity = read_activity(activity_path)
    netlist = read_macro_nets(args.netlist, sorted(macros))
    if set(netlist) != set(rows):
        raise InputFault(f"{args.netlist}: {sorted(set(netlist) ^ set(rows))} not both in the netlist "
                         "and in instances.tsv")
    feeds = defaultdict(list)
    for instance, (kind, connections) in netlist.items():
        if set(connections) != set(macros[kind].pins):
            raise InputFault(f"{args.netlist}: {instance} does not connect exactly the pins of {kind}")
        for pin, net in connections.items():
            if pin != "clk":
                feeds[net].append((instance, pin))
    spef = read_spef(spef_path, set(feeds))
    for net, users in feeds.items():
        reached = {(instance, pin) for instance, pin, *_ in spef[net]["pins"]}
        if not set(users) <= reached:
            raise InputFault(f"{spef_path}: net {net} does not reach {users[0][0]}.{users[0][1]}")

    results = macro_rows(rows, netlist, macros, cells, spef, activity, estimates, voltage)
    nets = input_nets(feeds, netlist, macros, cells, spef, activity, voltage)
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(document(args.run, results, nets, voltage, workload_ns, macro_figure))
    print(f"sram_power: wrote {out} for {len(results)} macros")


if __name__ == "__main__":
    try:
        main()
    except InputFault as fault:
        print(f"sram_power: {fault}", file=sys.stderr)
        sys.exit(1)

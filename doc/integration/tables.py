#!/usr/bin/env python3
"""Tables of the integration guide (doc/integration.rst), from the built block."""

import argparse
import concurrent.futures
import fnmatch
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

GENERATOR = "doc/integration/tables.py"
CLOCK_SLEW_PS = 20.0
DATA_SLEW_PS = 20.0
STA_TIMEOUT_S = 1800
TIMER_SESSIONS = 2
CHAIN_REPORT = "6_cts_scan_chains.txt"
CORNER_OF_VIEW = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")
SCAN_ENABLE = {"func": "0", "shift": "1"}
NOTED_CHECKS = ("equiv", "crossings", "routing", "antenna", "power", "ir", "drc", "lvs", "corners", "slack",
                "electrical", "constrained")


class InputFault(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise InputFault(f"missing input {path}")
    if path.stat().st_size == 0:
        raise InputFault(f"empty input {path}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def bus_base(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def um(value):
    return f"{value:.3f}".rstrip("0").rstrip(".") if value != int(value) else f"{int(value)}"


def ps(value):
    return f"{value:.1f}"


def escape(text):
    text = re.sub(r"([*`|\\])", r"\\\1", text)
    return re.sub(r"(\w)_(?=\W|$)", r"\1\\_", text)


# LEF abstract

class Macro:
    def __init__(self):
        self.name = None
        self.size = None
        self.origin = (0.0, 0.0)
        self.foreign = None
        self.macro_class = None
        self.symmetry = None
        self.pins = []
        self.obstructions = {}


def read_lef(path):
    macro = Macro()
    lines = need(path).read_text().splitlines()
    state = "top"
    pin = None
    layer = None
    ended = False
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        where = f"{path}:{number}"
        if state == "top":
            if re.fullmatch(r'(VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+") ;', line):
                continue
            if line == "UNITS":
                state = "units"
            elif match := re.fullmatch(r"MACRO (\S+)", line):
                if macro.name:
                    raise InputFault(f"{where}: a second macro {match.group(1)}")
                macro.name = match.group(1)
                state = "macro"
            elif line == "END LIBRARY":
                ended = True
                state = "done"
            else:
                raise InputFault(f"{where}: cannot read '{line}'")
        elif state == "units":
            if line == "END UNITS":
                state = "top"
            elif not re.fullmatch(r"DATABASE MICRONS \d+ ;", line):
                raise InputFault(f"{where}: cannot read '{line}'")
        elif state == "macro":
            if match := re.fullmatch(r"CLASS (\S+) ;", line):
                macro.macro_class = match.group(1)
            elif match := re.fullmatch(r"FOREIGN (\S+) (\S+) (\S+) ;", line):
                macro.foreign = (match.group(1), float(match.group(2)), float(match.group(3)))
            elif match := re.fullmatch(r"ORIGIN (\S+) (\S+) ;", line):
                macro.origin = (float(match.group(1)), float(match.group(2)))
            elif match := re.fullmatch(r"SIZE (\S+) BY (\S+) ;", line):
                macro.size = (float(match.group(1)), float(match.group(2)))
            elif match := re.fullmatch(r"SYMMETRY ([XYR90 ]+) ;", line):
                macro.symmetry = match.group(1).split()
            elif match := re.fullmatch(r"PIN (\S+)", line):
                pin = {"name": match.group(1), "direction": None, "use": None, "shapes": []}
                state = "pin"
            elif line == "OBS":
                state = "obs"
            elif line == f"END {macro.name}":
                state = "top"
            else:
                raise InputFault(f"{where}: cannot read '{line}'")
        elif state == "pin":
            if match := re.fullmatch(r"DIRECTION (\S+) ;", line):
                pin["direction"] = match.group(1)
            elif match := re.fullmatch(r"USE (\S+) ;", line):
                pin["use"] = match.group(1)
            elif line == "PORT":
                state = "port"
            elif line == f"END {pin['name']}":
                if not pin["shapes"]:
                    raise InputFault(f"{where}: pin {pin['name']} has no shape")
                macro.pins.append(pin)
                state = "macro"
            else:
                raise InputFault(f"{where}: cannot read '{line}'")
        elif state == "port":
            if match := re.fullmatch(r"LAYER (\S+) ;", line):
                layer = match.group(1)
            elif match := re.fullmatch(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line):
                if layer is None:
                    raise InputFault(f"{where}: shape before a layer")
                pin["shapes"].append((layer, *map(float, match.groups())))
            elif line == "END":
                layer = None
                state = "pin"
            else:
                raise InputFault(f"{where}: cannot read '{line}'")
        elif state == "obs":
            if match := re.fullmatch(r"LAYER (\S+) ;", line):
                layer = match.group(1)
                macro.obstructions.setdefault(layer, [])
            elif match := re.fullmatch(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line):
                macro.obstructions[layer].append(tuple(map(float, match.groups())))
            elif line == "END":
                layer = None
                state = "macro"
            else:
                raise InputFault(f"{where}: cannot read '{line}'")
        else:
            raise InputFault(f"{where}: text after END LIBRARY")
    if not ended or state != "done":
        raise InputFault(f"{path}: ends before END LIBRARY (truncated?)")
    if not macro.name or not macro.size:
        raise InputFault(f"{path}: no macro with a size")
    return macro


def routing_layers(path):
    layers = []
    name = None
    for line in need(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and name and name not in [layer for layer, _ in layers]:
            layers.append([name, None])
        elif words[:1] == ["DIRECTION"] and layers and layers[-1][0] == name and layers[-1][1] is None:
            layers[-1][1] = words[1].lower()
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
            name = None
    if not layers:
        raise InputFault(f"{path}: no routing layer")
    return layers


def edge_of(macro, shape):
    width, height = macro.size
    _, x1, y1, x2, y2 = shape
    if x1 == 0:
        return "west", (y1 + y2) / 2
    if x2 == width:
        return "east", (y1 + y2) / 2
    if y1 == 0:
        return "south", (x1 + x2) / 2
    if y2 == height:
        return "north", (x1 + x2) / 2
    return None, None


def signal_pins(macro):
    pins = []
    for pin in macro.pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise InputFault(f"pin {pin['name']} has {len(pin['shapes'])} shapes, one expected")
        edge, position = edge_of(macro, pin["shapes"][0])
        if edge is None:
            raise InputFault(f"pin {pin['name']} lies on no edge of the block")
        pins.append({**pin, "edge": edge, "position": position, "layer": pin["shapes"][0][0]})
    return pins


def straps(macro):
    nets = {}
    for pin in macro.pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        shapes = pin["shapes"]
        layers = {shape[0] for shape in shapes}
        if len(layers) != 1:
            raise InputFault(f"supply pin {pin['name']} lies on several layers: {sorted(layers)}")
        widths = {round(shape[3] - shape[1], 3) for shape in shapes}
        vertical = all(shape[4] - shape[2] > shape[3] - shape[1] for shape in shapes)
        if not vertical:
            raise InputFault(f"supply pin {pin['name']} has shapes that are not vertical straps")
        centres = sorted((shape[1] + shape[3]) / 2 for shape in shapes)
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        nets[pin["name"]] = {
            "use": pin["use"], "layer": layers.pop(), "count": len(shapes), "widths": sorted(widths),
            "pitches": pitches, "centres": centres,
            "bottom": min(shape[2] for shape in shapes), "top": max(shape[4] for shape in shapes),
        }
    if not any(net["use"] == "POWER" for net in nets.values()) or not any(
            net["use"] == "GROUND" for net in nets.values()):
        raise InputFault("the abstract lacks a power or a ground pin")
    return nets


# Liberty

LIBERTY_TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([A-Za-z_][\w.\[\]!&|^\'*+-]*)|'
                           r'([-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?)|([(){}:;,]))')


def liberty_tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise InputFault(f"{path}: cannot read near line {line}: {text[position:position + 40]!r}")
        tokens.append(next(value for value in match.groups() if value is not None))
        position = match.end()
    return tokens


def liberty_groups(path):
    tokens = liberty_tokens(need(path).read_text(), path)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise InputFault(f"{path}: ends inside a group (truncated?)")
        token = tokens[index]
        if expected is not None and token != expected:
            raise InputFault(f"{path}: '{expected}' expected, '{token}' found at token {index}")
        index += 1
        return token

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group_body(name, arguments):
        group = {"type": name, "args": arguments, "attrs": {}, "complex": {}, "groups": []}
        while True:
            token = take()
            if token == "}":
                return group
            word = token
            token = take()
            if token == ":":
                parts = []
                while (token := take()) != ";":
                    parts.append(value(token))
                group["attrs"][word] = " ".join(parts)
            elif token == "(":
                arguments = []
                while (token := take()) != ")":
                    if token != ",":
                        arguments.append(value(token))
                token = take()
                if token == "{":
                    group["groups"].append(group_body(word, arguments))
                elif token == ";":
                    group["complex"].setdefault(word, []).append(arguments)
                else:
                    raise InputFault(f"{path}: '{{' or ';' expected after {word}(...), '{token}' found")
            else:
                raise InputFault(f"{path}: ':' or '(' expected after {word}, '{token}' found")

    if take() != "library":
        raise InputFault(f"{path}: no library group")
    take("(")
    name = value(take())
    take(")")
    take("{")
    library = group_body("library", [name])
    if index != len(tokens):
        raise InputFault(f"{path}: text after the library group")
    return library


def numbers(text):
    try:
        return [float(part) for part in text.replace(" ", "").split(",") if part]
    except ValueError:
        raise InputFault(f"cannot read the numbers '{text[:60]}'")


class Table:
    def __init__(self, group, templates, path):
        name = group["args"][0] if group["args"] else "scalar"
        template = templates.get(name, {"variables": [], "indices": []}) if name != "scalar" else {
            "variables": [], "indices": []}
        if name not in templates and name != "scalar":
            raise InputFault(f"{path}: table template {name} is not defined")
        self.variables = list(template["variables"])
        self.indices = list(template["indices"])
        for number in (1, 2):
            if f"index_{number}" in group["complex"]:
                values = numbers(group["complex"][f"index_{number}"][0][0])
                if len(self.indices) >= number:
                    self.indices[number - 1] = values
                else:
                    raise InputFault(f"{path}: index_{number} without a variable in {name}")
        rows = group["complex"].get("values")
        if not rows:
            raise InputFault(f"{path}: table {group['type']} without values")
        self.values = [numbers(row) for row in rows[0]]
        shape = [len(index) for index in self.indices] or [1]
        if len(self.indices) == 2:
            ok = len(self.values) == shape[0] and all(len(row) == shape[1] for row in self.values)
        elif len(self.indices) == 1:
            ok = len(self.values) == 1 and len(self.values[0]) == shape[0]
        else:
            ok = len(self.values) == 1 and len(self.values[0]) == 1
        if not ok:
            raise InputFault(f"{path}: table {group['type']}({name}) does not match its indices")

    def at(self, conditions):
        def interpolate(index, row, point):
            if len(index) == 1:
                return row[0]
            upper = next((i for i, edge in enumerate(index) if edge >= point), len(index) - 1)
            upper = max(upper, 1)
            lower = upper - 1
            span = index[upper] - index[lower]
            return row[lower] + (row[upper] - row[lower]) * (point - index[lower]) / span

        points = []
        for variable in self.variables:
            if variable not in conditions:
                raise InputFault(f"no condition given for table variable {variable}")
            points.append(conditions[variable])
        if len(self.indices) == 2:
            column = [interpolate(self.indices[1], row, points[1]) for row in self.values]
            return interpolate(self.indices[0], column, points[0])
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.values[0], points[0])
        return self.values[0][0]


def read_liberty(path, design):
    library = liberty_groups(path)
    templates = {}
    for group in library["groups"]:
        if group["type"] == "lu_table_template":
            variables = [group["attrs"][key] for key in ("variable_1", "variable_2", "variable_3")
                         if key in group["attrs"]]
            indices = [numbers(group["complex"][f"index_{number}"][0][0])
                       for number in range(1, len(variables) + 1)]
            templates[group["args"][0]] = {"variables": variables, "indices": indices}
    cells = [group for group in library["groups"] if group["type"] == "cell" and group["args"] == [design]]
    if len(cells) != 1:
        raise InputFault(f"{path}: no cell {design}")
    pins = {}

    def add_pin(group):
        arcs = []
        for timing in (child for child in group["groups"] if child["type"] == "timing"):
            tables = {child["type"]: Table(child, templates, path) for child in timing["groups"]}
            arcs.append({
                "type": timing["attrs"].get("timing_type", "combinational"),
                "related": timing["attrs"].get("related_pin"),
                "early": "sdf_cond" in timing["attrs"],
                "tables": tables,
            })
        pins[group["args"][0]] = {"direction": group["attrs"].get("direction"), "arcs": arcs}

    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            add_pin(group)
        elif group["type"] == "bus":
            for child in group["groups"]:
                if child["type"] == "pin":
                    add_pin(child)
    attrs = library["attrs"]
    for key in ("nom_process", "nom_voltage", "nom_temperature", "time_unit", "capacitive_load_unit"):
        if key not in attrs and key not in library["complex"]:
            raise InputFault(f"{path}: no {key}")
    if attrs["time_unit"] != "1ps":
        raise InputFault(f"{path}: time unit {attrs['time_unit']}, the tables read 1ps")
    if library["complex"]["capacitive_load_unit"][0] != ["1", "fF"]:
        raise InputFault(f"{path}: load unit {library['complex']['capacitive_load_unit'][0]}, the tables read 1 fF")
    return {"name": library["args"][0], "voltage": float(attrs["nom_voltage"]),
            "temperature": float(attrs["nom_temperature"]), "pins": pins}


def model_files(views, design):
    found = []
    for path in sorted(Path(views).glob(f"{design}_*.lib")):
        words = path.stem[len(design) + 1:].split("_")
        corners = [word for word in words if word in CORNER_OF_VIEW]
        modes = [word for word in words if word in MODES]
        unknown = [word for word in words if word not in CORNER_OF_VIEW and word not in MODES]
        if len(corners) != 1 or len(modes) > 1 or unknown:
            raise InputFault(f"{path}: cannot tell corner and mode from the name")
        found.append((path, CORNER_OF_VIEW[corners[0]], modes[0] if modes else "func"))
    if not found:
        raise InputFault(f"no timing model {design}_*.lib in {views}")
    order = list(CORNER_OF_VIEW.values())
    return sorted(found, key=lambda entry: (MODES.index(entry[2]), order.index(entry[1])))


def worst(model, pins, kind, load_ff):
    conditions = {
        "related_pin_transition": CLOCK_SLEW_PS, "constrained_pin_transition": DATA_SLEW_PS,
        "input_net_transition": CLOCK_SLEW_PS, "total_output_net_capacitance": load_ff,
    }
    found = []
    for name in pins:
        for arc in model["pins"][name]["arcs"]:
            if kind == "setup" and arc["type"] == "setup_rising":
                found += [arc["tables"][key].at(conditions) for key in ("rise_constraint", "fall_constraint")
                          if key in arc["tables"]]
            elif kind == "hold" and arc["type"] == "hold_rising":
                found += [arc["tables"][key].at(conditions) for key in ("rise_constraint", "fall_constraint")
                          if key in arc["tables"]]
            elif kind in ("late", "early") and arc["type"] == "rising_edge":
                found += [arc["tables"][key].at(conditions) for key in ("cell_rise", "cell_fall")
                          if key in arc["tables"]]
    if not found:
        raise InputFault(f"no {kind} arc on {pins[0]} and the rest of its group")
    return min(found) if kind == "early" else max(found)


def model_difference(first, second):
    if set(first["pins"]) != set(second["pins"]):
        return None
    largest = 0.0
    for name, pin in first["pins"].items():
        other = second["pins"][name]["arcs"]
        if [(arc["type"], arc["related"], arc["early"], sorted(arc["tables"])) for arc in pin["arcs"]] != \
                [(arc["type"], arc["related"], arc["early"], sorted(arc["tables"])) for arc in other]:
            return None
        for arc, twin in zip(pin["arcs"], other):
            for key, values in arc["tables"].items():
                if values.indices != twin["tables"][key].indices:
                    return None
                for row, twin_row in zip(values.values, twin["tables"][key].values):
                    largest = max([largest] + [abs(x - y) for x, y in zip(row, twin_row)])
    return largest


# Constraints written with the views

def read_view_sdc(path, work, mode):
    text = need(path).read_text()
    clocks = {}
    for match in re.finditer(r"create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]", text):
        clocks[match.group(1)] = {"period": float(match.group(2)), "port": match.group(3)}
    if not clocks:
        raise InputFault(f"{path}: no create_clock")
    for match in re.finditer(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)", text):
        if match.group(3) not in clocks:
            raise InputFault(f"{path}: uncertainty on an unknown clock {match.group(3)}")
        clocks[match.group(3)][match.group(1)] = float(match.group(2))
    references = {}
    delays = {}
    pattern = (r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](?: -(min|max))? -add_delay"
               r"(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$")
    found = 0
    for match in re.finditer(pattern, text, re.M):
        kind, value, clock, bound, reference, port = match.groups()
        found += 1
        if reference is not None:
            references.setdefault(clock, set()).add(reference)
        for bound in [bound] if bound else ["min", "max"]:
            delays[(port, kind, bound)] = float(value)
    written = len(re.findall(r"^set_(input|output)_delay ", text, re.M))
    if written != found:
        raise InputFault(f"{path}: read {found} of its {written} port delays")
    for clock, pins in references.items():
        if len(pins) != 1:
            raise InputFault(f"{path}: budgets of {clock} count from {len(pins)} reference registers")

    derates = {kind: float(value) for kind, value in
               re.findall(r"^set_timing_derate -(early|late) (\S+)$", text, re.M)}
    if set(derates) != {"early", "late"}:
        raise InputFault(f"{path}: no global early and late derate")

    # The mode shows only in the value held on scan_en
    held = re.findall(r"^set_case_analysis (\S+) \[get_ports \{scan_en\}\]$", text, re.M)
    if held != [SCAN_ENABLE[mode]]:
        raise InputFault(f"{path}: scan_en held at {', '.join(held) or 'no value'}, the {mode} mode holds it at "
                         f"{SCAN_ENABLE[mode]}")

    # Copy without driving cells on the clock pins, for the timer
    ports = {clock["port"] for clock in clocks.values()}
    lines = text.splitlines()
    kept = []
    for line in lines:
        target = re.search(r"\[get_ports \{(\S+)\}\]$", line)
        if line.startswith("set_driving_cell") and target and target.group(1) in ports:
            continue
        kept.append(line)
    if len(kept) != len(lines) - len(ports):
        raise InputFault(f"{path}: not exactly one driving cell on each clock pin")
    copy = Path(work) / f"clock_pins_{mode}.sdc"
    copy.write_text("\n".join(kept) + "\n")
    return {"clocks": clocks, "references": {clock: pins.pop() for clock, pins in references.items()},
            "delays": delays, "derates": derates, "copy": copy}


# Netlist and scan chains

def read_netlist(path, design):
    text = need(path).read_text()
    header = re.search(rf"module {re.escape(design)}\s*\((.*?)\);", text, re.S)
    if not header or not text.rstrip().endswith("endmodule"):
        raise InputFault(f"{path}: no whole module {design}")
    instances = {}
    drivers = {}
    statement = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)
    for match in statement.finditer(text, header.end()):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("input", "output", "wire", "inout"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(((?:[^(){}]|\{[^{}]*\})*)\)", body):
            net = net.strip()
            pins[pin] = net[1:].strip() if net.startswith("\\") else net
        instances[name] = (master, pins)
        for pin in ("Y", "QN", "Q"):
            if pin in pins and not pins[pin].startswith("{"):
                drivers[pins[pin]] = (name, pin)
    if not instances:
        raise InputFault(f"{path}: no instance")
    # A port whose net has another name is joined to it by an assign, as in a
    # netlist written from a database that was read from a DEF.
    for port, net in re.findall(r"^ assign (\S+) = (\S+);$", text, re.M):
        if net in drivers:
            drivers[port] = drivers[net]
    return instances, drivers


def trace_back(net, instances, drivers):
    inversions = 0
    for _ in range(64):
        if net not in drivers:
            return None, net, inversions
        name, pin = drivers[net]
        master, pins = instances[name]
        if pin in ("QN", "Q") and "SI" in pins:
            return name, pins["SI"], inversions + (pin == "QN")
        if master.startswith(("BUF", "HB")) and "A" in pins:
            net = pins["A"]
        elif master.startswith("INV") and "A" in pins:
            net = pins["A"]
            inversions += 1
        else:
            raise InputFault(f"scan path through {master} {name}, not a buffer or inverter")
    raise InputFault(f"scan path from {net} too long to follow")


def read_chains(reports):
    path = need(Path(reports) / CHAIN_REPORT)
    chains = []
    header = None
    changes = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if words == ["chain", "clock", "flops", "leaves", "last", "flop"]:
            header = words
            continue
        if header is None or not words:
            continue
        if match := re.fullmatch(r"Leaf changes along the chains: (\d+)", line.strip()):
            changes = int(match.group(1))
            continue
        if len(words) != 5 or not all(word.isdigit() for word in (words[0], words[2], words[3])):
            raise InputFault(f"{path}:{number}: cannot read '{line}'")
        chains.append({"chain": int(words[0]), "clock": words[1], "flops": int(words[2]), "leaves": int(words[3]),
                       "last": words[4].replace("\\[", "[").replace("\\]", "]")})
    if header is None or not chains:
        raise InputFault(f"{path}: no chain table with a column of leaves")
    if changes is None:
        raise InputFault(f"{path}: no count of leaf changes")
    if [chain["chain"] for chain in chains] != list(range(len(chains))):
        raise InputFault(f"{path}: chains are not numbered 0 up")
    return path, chains, changes


def check_chains(chains, instances, drivers):
    for chain in chains:
        index = chain["chain"]
        name, net, inversions = trace_back(f"scan_out[{index}]", instances, drivers)
        if name != chain["last"]:
            raise InputFault(f"scan_out[{index}] comes from {name}, the chain report names {chain['last']}")
        count = 0
        while name is not None:
            count += 1
            if count > 100000:
                raise InputFault(f"chain {index} does not end")
            name, net, more = trace_back(net, instances, drivers)
            inversions += more
        if net != f"scan_in[{index}]":
            raise InputFault(f"chain {index} starts at {net}, not at scan_in[{index}]")
        if count != chain["flops"]:
            raise InputFault(f"chain {index} holds {count} flops in the netlist, {chain['flops']} in the report")
        chain["inverted"] = inversions % 2 == 1


# Interfaces and their budgets

def clock_limits(limits, path, name, mode):
    for entry in limits["timing"]["clock"]:
        if entry["name"] == name and mode in entry.get("modes", MODES):
            return entry
    raise InputFault(f"{path}: no clock {name} in mode {mode}")


def interfaces(limits, path, models, port_names):
    groups = []
    entries = limits["timing"]["port"]
    for entry in entries:
        pattern = entry["name"]
        modes = entry.get("modes", list(MODES))
        if "func" not in modes and any(other["name"] == pattern and "func" in other.get("modes", MODES)
                                       for other in entries):
            continue
        mode = "func" if "func" in modes else modes[0]
        model = models[mode]
        matched = [name for name in port_names if fnmatch.fnmatchcase(name, pattern)]
        if not matched:
            raise InputFault(f"{path}: port budget {pattern} matches no pin")
        label = pattern.rstrip("*").rstrip("_")
        for direction in ("input", "output"):
            key = f"{direction}_ns"
            found = [name for name in matched
                     if model["pins"][name]["direction"] == direction and model["pins"][name]["arcs"]]
            if not found:
                continue
            if key not in entry:
                raise InputFault(f"{path}: {pattern} has {direction}s but no {key}")
            related = sorted({arc["related"] for name in found for arc in model["pins"][name]["arcs"]})
            for clock in related:
                members = [name for name in found
                           if any(arc["related"] == clock for arc in model["pins"][name]["arcs"])]
                groups.append({
                    "key": f"{label}:{clock}", "name": f"``{label}``" + (f" ({clock})" if len(related) > 1 else ""),
                    "direction": direction, "clock": clock, "mode": mode, "members": members,
                    "budget": tuple(value * 1000 for value in entry[key]), "load": entry.get("load_ff", 0),
                })
    return groups


# Timer runs

def timer_library(path, work):
    # The kit's clock gates give their falling arc the condition ENA + !ENA SE.
    # With scan_en held at 1 that condition disables their default arc too, so
    # no rising edge reaches a gated flop in the shift mode. The timer reads a
    # copy without the condition, as sign-off does.
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as stream:
        text = stream.read()
    text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", text)
    if not count:
        return path
    copy = Path(work) / "liberty" / path.name.removesuffix(".gz")
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    return copy


def run_timer(corner, mode, libraries, args, sdc, references, groups):
    log = Path(args.work) / f"clock_arrival_{corner}_{mode}.log"
    environment = dict(os.environ, CORNER=corner, MODE=mode, DESIGN=args.design, CORNER_LIBS=" ".join(libraries),
                       NETLIST=str(Path(args.build) / "views" / f"{args.design}.v"),
                       SPEF=str(Path(args.build) / "views" / f"{args.design}.spef"), SDC=str(sdc),
                       CLOCK_SLEW=str(CLOCK_SLEW_PS),
                       REFERENCE_PINS=" ".join(f"{clock} {{{pin}}}" for clock, pin in references.items()),
                       PORT_GROUPS=" ".join(f"{group['key']} {group['direction']} {{{' '.join(group['members'])}}}"
                                            for group in groups))
    script = Path(__file__).with_name("clock_arrival.tcl")
    with open(log, "w") as stream:
        try:
            status = subprocess.run([args.sta, "-no_splash", "-exit", str(script)], env=environment,
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=STA_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            raise InputFault(f"timer at {corner} in the {mode} mode ran past {STA_TIMEOUT_S} s, see {log}")
    return read_timer_log(corner, mode, log, status, references, groups)


def read_timer_log(corner, mode, log, status, references, groups):
    text = log.read_text()
    faults = re.findall(r"^FAULT (.*)$", text, re.M)
    if status != 0 or faults or f"clock_arrival: {corner} {mode} DONE" not in text:
        raise InputFault(f"timer at {corner} in the {mode} mode failed "
                         f"({'; '.join(faults) or f'exit {status}'}), see {log}")
    arrivals = {}
    for match in re.finditer(r"^arrival: (\S+) (\S+) sinks (\d+) minimum (\S+) mean (\S+) maximum (\S+)$", text, re.M):
        clock, _, count, earliest, mean, latest = match.groups()
        arrivals[clock] = {"sinks": int(count), "minimum": float(earliest), "mean": float(mean),
                           "maximum": float(latest)}
    reference = {}
    for match in re.finditer(r"^reference: (\S+) (\S+) late (\S+) early (\S+) pin (.*)$", text, re.M):
        reference[match.group(1)] = {"late": float(match.group(3)), "early": float(match.group(4))}
    slacks = {}
    for match in re.finditer(r"^slack: (\S+) (\S+) \S+ setup (\S+) hold (\S+)$", text, re.M):
        slacks[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)))
    annotation = re.search(r"^annotation: (\d+) unannotated drivers, (\d+) of them without loads$", text, re.M)
    if not arrivals or set(reference) != set(references) or not annotation or \
            set(slacks) != {(group["key"], group["direction"]) for group in groups}:
        raise InputFault(f"timer at {corner} in the {mode} mode: cannot read its results in {log}")
    return {"arrivals": arrivals, "reference": reference, "unannotated": int(annotation.group(1)), "slacks": slacks}


# reStructuredText

def table(headers, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    for row in rows:
        if len(row) != len(headers) or not row[0]:
            raise ValueError(f"bad table row {row}")
    widths = [max(len(str(header)), *(len(row[i]) for row in rows)) for i, header in enumerate(headers)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(header).ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def write(out, name, blocks):
    text = f".. Generated by {GENERATOR} from the built block; regenerate instead of editing.\n\n"
    text += "\n\n".join(blocks).rstrip() + "\n"
    (Path(out) / name).write_text(text)


def ranges(pins):
    rows = []
    run = None
    for pin in pins:
        base, bit = bus_base(pin["name"])
        if run and bit is not None and run["base"] == base and run["layer"] == pin["layer"]:
            step = bit - run["last"]
            gap = round(pin["position"] - run["end"], 3)
            if abs(step) == 1 and (run["step"] in (None, step)) and (run["gap"] in (None, gap)):
                run.update(last=bit, end=pin["position"], step=step, gap=gap, count=run["count"] + 1)
                continue
        run = {"base": base, "first": bit, "last": bit, "start": pin["position"], "end": pin["position"],
               "step": None, "gap": None, "count": 1, "layer": pin["layer"], "direction": pin["direction"]}
        rows.append(run)
    return rows


def run_name(run):
    if run["first"] is None:
        return run["base"]
    if run["count"] == 1:
        return f"{run['base']}[{run['first']}]"
    return f"{run['base']}[{run['first']}:{run['last']}]"


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/fmbconv")
    parser.add_argument("--signoff", default="build/signoff/fmbconv")
    parser.add_argument("--work", default="build/integration")
    parser.add_argument("--out", default="doc/integration")
    parser.add_argument("--limits", default="signoff/fmbconv.limits.toml")
    parser.add_argument("--rtl", default="rtl/fmbconv.sv")
    parser.add_argument("--committed", default="views")
    parser.add_argument("--chain-reports", help="reports folder with the scan chains, if not the build's")
    parser.add_argument("--design", default="fmbconv")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--tech-lef", default=os.environ.get("TECH_LEF"))
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    args = parser.parse_args()
    start = time.monotonic()
    try:
        if not args.tech_lef:
            raise InputFault("no technology LEF: give --tech-lef or set TECH_LEF")
        generate(args)
    except InputFault as fault:
        print(f"tables: FAIL: {fault}")
        return 1
    print(f"tables: written to {args.out} in {time.monotonic() - start:.0f} s")
    return 0


def generate(args):
    build = Path(args.build)
    views = build / "views"
    design = args.design
    Path(args.work).mkdir(parents=True, exist_ok=True)
    Path(args.out).mkdir(parents=True, exist_ok=True)

    # Inputs and their agreement
    for name in (f"{design}.lef", f"{design}.v", f"{design}.spef", f"{design}.sdc", f"{design}_shift.sdc"):
        need(views / name)
    report_path = need(Path(args.signoff) / "report.json")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        raise InputFault(f"{report_path}: {error}")
    figures = report.get("figures")
    checks = report.get("checks")
    if not isinstance(figures, dict) or not isinstance(checks, dict) or "inputs" not in report:
        raise InputFault(f"{report_path}: no figures, checks or inputs")
    final_def = need(build / "final" / f"{design}.def")
    judged = {Path(key).name: value for key, value in report["inputs"].items() if key.endswith(".def")}
    if judged.get(final_def.name) != sha256(final_def):
        raise InputFault(f"{final_def} is not the DEF that the sign-off report judged")
    if sha256(need(build / "final" / f"{design}.v")) != sha256(views / f"{design}.v"):
        raise InputFault(f"the views' netlist differs from {build / 'final' / (design + '.v')}, "
                         "so the views come from another layout")
    limits = tomllib.loads(need(args.limits).read_text())

    macro = read_lef(views / f"{design}.lef")
    pins = signal_pins(macro)
    supply = straps(macro)
    models = [(path, corner, mode, read_liberty(path, design)) for path, corner, mode in model_files(views, design)]
    by_mode = {mode: {corner: model for _, corner, each, model in models if each == mode} for mode in MODES}
    for mode in MODES:
        for corner in ("SS", "FF"):
            if corner not in by_mode[mode]:
                raise InputFault(f"no {mode} timing model at {corner}")
    functional = by_mode["func"]
    constraints = {"func": read_view_sdc(views / f"{design}.sdc", args.work, "func"),
                   "shift": read_view_sdc(views / f"{design}_shift.sdc", args.work, "shift")}
    sdc = constraints["func"]
    for mode, each in constraints.items():
        for clock, entry in each["clocks"].items():
            period = clock_limits(limits, args.limits, clock, mode)["period_ns"] * 1000
            if abs(entry["period"] - period) > 1e-6:
                raise InputFault(f"{clock} has a period of {entry['period']:g} ps in the views' {mode} constraints "
                                 f"and {period:g} ps in the limits")
    instances, drivers = read_netlist(views / f"{design}.v", design)
    chain_report, chains, leaf_changes = read_chains(Path(args.chain_reports) if args.chain_reports else build / "reports")
    check_chains(chains, instances, drivers)

    # Port order against the RTL
    rtl = need(args.rtl).read_text()
    header = re.search(rf"module {design}\b.*?\)\s*\((.*?)\);", rtl, re.S)
    if not header:
        raise InputFault(f"{args.rtl}: no port list of {design}")
    expected = []
    for declaration in re.finditer(r"(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)", header.group(1)):
        width = int(declaration.group(2)) + 1 if declaration.group(2) else 0
        expected += [f"{declaration.group(3)}[{bit}]" for bit in range(width)] if width else [declaration.group(3)]
    port_names = [pin["name"] for pin in macro.pins if pin["use"] not in ("POWER", "GROUND")]
    if port_names != expected:
        first = next(i for i, (a, b) in enumerate(zip(port_names + [None] * len(expected),
                                                      expected + [None] * len(port_names))) if a != b)
        raise InputFault(f"the abstract's pin order departs from the RTL's ports at position {first + 1}")
    if sorted(pin["name"] for pin in macro.pins[-len(supply):]) != sorted(supply):
        raise InputFault("the supply pins are not last in the abstract")

    # Interfaces of the port budgets
    budgets = interfaces(limits, args.limits, {mode: by_mode[mode]["SS"] for mode in MODES}, port_names)

    # Timer, one session per corner and mode
    libraries = {}
    for corner, variable in (("SS", "LIB_FILES"), ("FF", "FAST_LIB_FILES")):
        if not os.environ.get(variable) or not os.environ.get("MACRO_LIB_FILES"):
            raise InputFault(f"{variable} and MACRO_LIB_FILES must name the cell and SRAM libraries")
        libraries[corner] = [str(timer_library(need(path), args.work))
                             for path in os.environ[variable].split() + os.environ["MACRO_LIB_FILES"].split()]
    with concurrent.futures.ThreadPoolExecutor(max_workers=TIMER_SESSIONS) as pool:
        futures = {(corner, mode): pool.submit(run_timer, corner, mode, libraries[corner], args,
                                               constraints[mode]["copy"], constraints[mode]["references"],
                                               [group for group in budgets if group["mode"] == mode])
                   for mode in MODES for corner in libraries}
        sessions = {key: future.result() for key, future in futures.items()}
    timing = {corner: sessions[(corner, "func")] for corner in libraries}

    width, height = macro.size
    out = args.out

    # Source
    verdict = report.get("verdict")
    source = (
        f"The tables come from run {args.run} at commit {args.commit}, whose sign-off report gave {verdict}. "
        f"That report was made on the same final DEF (same SHA-256) as the views read here, whose netlist "
        f"equals the final one. The chain report read is ``{chain_report.name}``, and every chain in it was "
        f"traced through the netlist of the views from ``scan_in`` to ``scan_out``.")
    failed = []
    for name, check in checks.items():
        if check.get("status") not in ("pass", "n/a"):
            items = [escape(f"{item['name']}: {item.get('text', '')}") for item in check.get("items", [])
                     if item.get("status") != "pass"]
            failed.append(f"{name} ({'; '.join(items)})")
    if failed:
        source += f" Checks of that report that did not pass: {', '.join(failed)}."
    write(out, "source.rst", [source])

    # Views kept in the repository
    committed = sorted(Path(args.committed).glob(f"{design}.lef")) + sorted(Path(args.committed).glob(f"{design}_*.lib"))
    if not committed:
        raise InputFault(f"no abstract or timing model of {design} in {args.committed}")
    rebuilt = checks.get("rebuilt")
    if rebuilt is None:
        raise InputFault(f"{report_path}: no check rebuilt")
    rebuilt_items = {Path(item.get("name", "")).name: item for item in rebuilt.get("items", [])}
    rows = []
    for path in committed:
        built = views / path.name
        same = "missing from the build" if not built.is_file() else "yes" if sha256(path) == sha256(built) else "no"
        item = rebuilt_items.get(path.name)
        verdict = f"{item['status']}, {escape(item.get('text', ''))}" if item else "not judged"
        with open(path, errors="replace") as stream:
            script = re.search(r"\bfrom (\S+?)(?: \*/)?$", stream.readline().strip())
        rows.append([f"``{path.name}``", f"``{script.group(1)}``" if script else "none", same, verdict])
    write(out, "committed.rst", [
        table(["File", "First line names", "Same bytes as the view read here", "Sign-off's rebuilt check"], rows),
        f"The rebuilt check as a whole: {rebuilt.get('status', '?')}."])

    # Outline
    core = (figures.get("core_width_um"), figures.get("core_height_um"))
    if None in core:
        raise InputFault(f"{report_path}: no core size")
    rows = [
        ["Class", macro.macro_class or "."],
        ["Size", f"{um(width)} x {um(height)} um"],
        ["Area", f"{width * height:,.1f} um2"],
        ["Origin", f"({um(macro.origin[0])}, {um(macro.origin[1])}), the lower left corner"
         if macro.origin == (0.0, 0.0) else f"({um(macro.origin[0])}, {um(macro.origin[1])})"],
        ["Core", f"{um(core[0])} x {um(core[1])} um, {um((width - core[0]) / 2)} um inside the die"],
        ["Symmetry", " ".join(macro.symmetry) if macro.symmetry else "none stated in the abstract"],
    ]
    write(out, "outline.rst", [table(["Item", "Value"], rows)])

    # Supply straps
    rows = []
    for name, net in supply.items():
        pitch = um(net["pitches"][0]) if len(net["pitches"]) == 1 else \
            f"{um(net['pitches'][0])} to {um(net['pitches'][-1])}"
        rows.append([name, net["layer"], net["count"], ", ".join(um(w) for w in net["widths"]), pitch,
                     um(net["centres"][0]), um(net["centres"][-1]), f"{um(net['bottom'])} to {um(net['top'])}"])
    power = next(name for name, net in supply.items() if net["use"] == "POWER")
    ground = next(name for name, net in supply.items() if net["use"] == "GROUND")
    offset = min(abs(b - a) for a in supply[power]["centres"] for b in supply[ground]["centres"])
    blocks = [table(["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "First centre x", "Last centre x",
                     "Extent y (um)"], rows),
              f"Neighbouring {power} and {ground} straps stand {um(offset)} um apart, centre to centre. "
              f"The straps run north to south, and x counts from the west edge."]
    write(out, "supply.rst", blocks)

    # Layers over the block
    rows = []
    free = []
    routing = routing_layers(args.tech_lef)
    others = [[layer, None] for layer in macro.obstructions if layer not in {name for name, _ in routing}]
    for layer, direction in routing + others:
        shapes = macro.obstructions.get(layer, [])
        if any(shape == (0, 0, width, height) for shape in shapes):
            covered = "whole block"
        elif shapes:
            x1, y1 = min(s[0] for s in shapes), min(s[1] for s in shapes)
            x2, y2 = max(s[2] for s in shapes), max(s[3] for s in shapes)
            covered = f"{len(shapes)} shapes within ({um(x1)}, {um(y1)}) to ({um(x2)}, {um(y2)})"
        else:
            covered = "none"
            if direction:
                free.append(layer)
        on_layer = sorted({"supply" if pin["use"] in ("POWER", "GROUND") else "signal"
                           for pin in macro.pins for shape in pin["shapes"] if shape[0] == layer})
        rows.append([layer, direction or "implant", covered, ", ".join(on_layer) or "."])
    summary = (f"Routing layers that the abstract leaves open over the block: {', '.join(free)}."
               if free else "The abstract leaves no routing layer open over the block.")
    write(out, "layers.rst", [table(["Layer", "Direction", "Obstruction", "Pins"], rows), summary])

    # Pins by edge
    blocks = []
    along = {"west": "south to north, by y", "east": "south to north, by y", "north": "west to east, by x",
             "south": "west to east, by x"}
    for edge in ("west", "east", "north", "south"):
        edge_pins = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin["position"])
        rows = []
        for run in ranges(edge_pins):
            pitch = um(run["gap"]) if run["gap"] is not None else "."
            rows.append([run_name(run), run["direction"].lower(), run["layer"], run["count"], um(run["start"]),
                         um(run["end"]), pitch])
        blocks.append(f"{edge.capitalize()} edge, {len(edge_pins)} pins, from {along[edge]} (um):\n\n" +
                      table(["Pins", "Direction", "Layer", "Count", "From", "To", "Pitch"], rows))
    write(out, "pins.rst", blocks)

    # Port order
    rows = []
    groups = []
    for pin in macro.pins:
        base, bit = bus_base(pin["name"])
        if groups and groups[-1]["base"] == base and bit is not None:
            groups[-1]["last"] = bit
            groups[-1]["count"] += 1
        else:
            groups.append({"base": base, "first": bit, "last": bit, "count": 1,
                           "direction": pin["direction"].lower(), "use": pin["use"].lower()})
    for number, group in enumerate(groups, 1):
        name = group["base"] if group["first"] is None else f"{group['base']}[{group['first']}:{group['last']}]"
        rows.append([number, name, group["count"], group["direction"], group["use"]])
    write(out, "port_order.rst", [table(["Order", "Pins", "Count", "Direction", "Use"], rows)])

    # Mirrored engine
    def position(name):
        pin = next((pin for pin in pins if pin["name"] == name), None)
        if pin is None:
            raise InputFault(f"no pin {name} in the abstract")
        return pin

    def span(prefix, edge):
        found = [pin["position"] for pin in pins if pin["name"].startswith(prefix) and pin["edge"] == edge]
        if not found:
            raise InputFault(f"no {prefix} pins on the {edge} edge")
        return min(found), max(found)

    flip = {"west": "east", "east": "west", "north": "north", "south": "south"}
    rows = []
    for name in ("clk", "rst_n", "rclk"):
        pin = position(name)
        rows.append([f"``{name}``, x", f"{pin['edge']}, {um(pin['position'])}",
                     f"{flip[pin['edge']]}, {um(width - pin['position'])}"])
    for prefix, edge in (("feat_in", "west"), ("wload", "west"), ("act_out", "east")):
        low, high = span(prefix, edge)
        rows.append([f"``{prefix}_*``, y", f"{edge}, {um(low)} to {um(high)}",
                     f"{flip[edge]}, {um(low)} to {um(high)}"])
    for name in (power, ground):
        centres = supply[name]["centres"]
        rows.append([f"first {name} strap centre, x", um(centres[0]), um(width - centres[-1])])
    write(out, "mirrored.rst", [table(["Item", "R0", "MY"], rows),
                                "In MY, x counts from the instance's own west edge after mirroring, "
                                "so a position x in R0 becomes the block width less x."])

    # Clocks
    rows = []
    for clock in sorted(sdc["clocks"]):
        port = sdc["clocks"][clock]["port"]
        pin = position(port)
        for corner in ("SS", "FF"):
            arrival = timing[corner]["arrivals"].get(clock)
            if arrival is None:
                raise InputFault(f"no arrival of {clock} at {corner}")
            model_pin = functional[corner]["pins"].get(port)
            tree = {}
            for arc in model_pin["arcs"] if model_pin else []:
                if arc["type"] in ("min_clock_tree_path", "max_clock_tree_path"):
                    values = [arc["tables"][key].at({"input_net_transition": CLOCK_SLEW_PS})
                              for key in ("cell_rise",) if key in arc["tables"]]
                    tree[arc["type"]] = values[0] if values else None
            if None in tree.values() or len(tree) != 2:
                raise InputFault(f"the {corner} model has no clock tree arcs on {port}")
            rows.append([clock, f"{pin['edge']}, x {um(pin['position'])}" if pin["edge"] in ("north", "south")
                         else f"{pin['edge']}, y {um(pin['position'])}", corner, arrival["sinks"],
                         ps(arrival["minimum"]), ps(arrival["mean"]), ps(arrival["maximum"]),
                         ps(arrival["maximum"] - arrival["minimum"]), ps(tree["min_clock_tree_path"]),
                         ps(tree["max_clock_tree_path"])])
    clock_table = table(["Clock", "Pin", "Corner", "Sinks", "Minimum", "Mean", "Maximum", "Skew",
                         "Model minimum", "Model maximum"], rows)
    found = {}
    for mode in MODES:
        for clock, name in sorted(constraints[mode]["references"].items()):
            for corner in ("SS", "FF"):
                reference = sessions[(corner, mode)]["reference"][clock]
                key = (clock, corner, name, ps(reference["late"]), ps(reference["early"]))
                found.setdefault(key, []).append(mode)
    rows = [[clock, corner, ", ".join(modes), f"``{name}``", late, early]
            for (clock, corner, name, late, early), modes in found.items()]
    rows.sort(key=lambda row: (row[0], row[1] != "SS", row[2]))
    reference_table = table(["Clock", "Corner", "Modes", "Reference register pin", "Late (ps)", "Early (ps)"], rows)
    write(out, "clock.rst", [clock_table])
    write(out, "reference.rst", [reference_table])

    # Timing models
    rows = []
    for path, corner, mode, model in models:
        counts = {}
        for pin in model["pins"].values():
            for kind in {arc["type"] for arc in pin["arcs"]}:
                counts[kind] = counts.get(kind, 0) + 1
        clock_pin = model["pins"].get(sdc["clocks"]["clk"]["port"], {"arcs": []})
        period = [arc["tables"]["rise_constraint"].at({}) for arc in clock_pin["arcs"]
                  if arc["type"] == "minimum_period" and "rise_constraint" in arc["tables"]]
        rows.append([f"``{path.name}``", corner, mode, f"{model['voltage']:g} V, {model['temperature']:g} C",
                     counts.get("setup_rising", 0), counts.get("hold_rising", 0), counts.get("rising_edge", 0),
                     ps(period[0]) if period else "none"])
    model_table = table(["File", "Corner", "Mode", "Conditions", "Setup pins", "Hold pins", "Output pins",
                         "clk minimum period (ps)"], rows)
    reference_model = functional["SS"]
    bare = sorted(name for name, pin in reference_model["pins"].items()
                  if pin["direction"] == "input" and not pin["arcs"])
    setup_only = sorted(name for name, pin in reference_model["pins"].items()
                        if {arc["type"] for arc in pin["arcs"]} == {"setup_rising"})
    paired = sum(1 for pin in reference_model["pins"].values() if pin["direction"] == "output" and
                 {arc["early"] for arc in pin["arcs"] if arc["type"] == "rising_edge"} == {True, False})
    outputs = sum(1 for pin in reference_model["pins"].values() if pin["direction"] == "output")
    runs = ranges([{"name": name, "position": i, "layer": "", "direction": ""} for i, name in enumerate(bare)])
    notes = [
        f"Inputs without any arc: {', '.join('``' + run_name(run) + '``' for run in runs) or 'none'}.",
        f"Inputs with a setup arc and no hold arc: {', '.join('``' + name + '``' for name in setup_only) or 'none'}.",
        f"Outputs with an early and a late clock-to-output arc: {paired} of {outputs}.",
    ]
    for corner in CORNER_OF_VIEW.values():
        pair = [by_mode[mode].get(corner) for mode in MODES]
        if None in pair:
            notes.append(f"At {corner} the views hold no pair of functional and shift models.")
            continue
        difference = model_difference(*pair)
        notes.append(f"At {corner} the shift model has other pins or arcs than the functional one." if difference is None
                     else f"At {corner} the shift model has the pins and arcs of the functional one, and its table "
                          f"values differ from them by at most {difference:.2f} ps.")
    write(out, "models.rst", [model_table, " ".join(notes)])

    # Models against the port budgets
    input_rows = []
    output_rows = []
    for group in budgets:
        clock_entry = clock_limits(limits, args.limits, group["clock"], group["mode"])
        period = clock_entry["period_ns"] * 1000
        hold_uncertainty, setup_uncertainty = (value * 1000 for value in clock_entry["uncertainty_ns"])
        mode = group["mode"]
        slow, fast = sessions[("SS", mode)], sessions[("FF", mode)]
        late = slow["reference"][group["clock"]]["late"]
        early = fast["reference"][group["clock"]]["early"]
        derate = constraints[mode]["derates"]
        low, high = group["budget"]
        members = group["members"]
        load = group["load"]
        key = (group["key"], group["direction"])
        slack = [ps(slow["slacks"][key][0]), ps(fast["slacks"][key][1])]
        head = [group["name"], len(members), group["clock"], f"{period / 1000:g} ({mode})"]
        if group["direction"] == "input":
            setup = worst(by_mode[mode]["SS"], members, "setup", load)
            hold = worst(by_mode[mode]["FF"], members, "hold", load)
            input_rows.append(head + [ps(setup), ps(hold), f"{high:g} / {low:g}",
                                      ps(period - setup_uncertainty - setup - late - high),
                                      ps(early + low - hold_uncertainty - hold)] + slack)
        else:
            latest = worst(by_mode[mode]["SS"], members, "late", load)
            earliest = worst(by_mode[mode]["FF"], members, "early", load)
            output_rows.append(head + [ps(latest), ps(earliest), f"{high:g} / {low:g}",
                                       ps(period - setup_uncertainty + late - high - derate["late"] * latest),
                                       ps(derate["early"] * earliest - early - hold_uncertainty + low)] + slack)
    write(out, "budget_inputs.rst", [table(
        ["Interface", "Pins", "Clock", "Period (ns)", "Setup, SS", "Hold, FF", "Budget max / min",
         "Setup margin", "Hold margin", "Block setup slack", "Block hold slack"], input_rows)])
    write(out, "budget_outputs.rst", [table(
        ["Interface", "Pins", "Clock", "Period (ns)", "Clock to output, SS", "Clock to output, FF",
         "Budget max / min", "Setup margin", "Hold margin", "Block setup slack", "Block hold slack"],
        output_rows)])

    # Scan
    by_name = {pin["name"]: pin for pin in pins}
    core = [chain for chain in chains if chain["clock"] == "clk"]
    part = width / len(core)
    rows = []
    own = 0
    for chain in chains:
        index = chain["chain"]
        ports = [by_name[f"scan_in[{index}]"], by_name[f"scan_out[{index}]"]]
        if chain in core and all(pin["edge"] == "north" for pin in ports):
            parts = [int(pin["position"] // part) for pin in ports]
            own += parts == [index, index]
            where = " / ".join(str(value) for value in parts)
        else:
            where = "."
        rows.append([index, chain["clock"], chain["flops"], chain["leaves"],
                     "inverted" if chain["inverted"] else "true",
                     *(f"{pin['edge']}, {um(pin['position'])}" for pin in ports), where, f"``{chain['last']}``"])
    scan_table = table(["Chain", "Clock", "Flops", "Leaves", "scan_out after N shifts", "scan_in x (um)",
                        "scan_out x (um)", "Part in / out", "Last flop"], rows)
    notes = [f"The north edge cut into {len(core)} equal parts of {um(part)} um, counted from 0 at the west end, "
             f"gives the column of parts. The ports of {own} of the {len(core)} clk chains stand over the part "
             f"of their own number.",
             f"The chains change clock leaf {leaf_changes} times in all."]
    for port in ("scan_in", "scan_out"):
        named = sorted((pin for pin in pins if bus_base(pin["name"])[0] == port), key=lambda pin: pin["position"])
        edges = {pin["edge"] for pin in named}
        notes.append(f"``{port}`` on the {'/'.join(sorted(edges))} edge, west to east: "
                     + ", ".join(str(bus_base(pin["name"])[1]) for pin in named) + ".")
    shift_rows = []
    for clock in sorted(constraints["shift"]["clocks"]):
        entry = clock_limits(limits, args.limits, clock, "shift")
        shift_rows.append([clock, f"{entry['period_ns']:g}", f"{entry['uncertainty_ns'][1] * 1000:g}",
                           f"{entry['uncertainty_ns'][0] * 1000:g}"])
    scan_budget = next((entry for entry in limits["timing"]["port"]
                        if entry["name"] == "scan_*" and "shift" in entry.get("modes", MODES)), None)
    if scan_budget is None:
        raise InputFault(f"{args.limits}: no shift budget for scan_*")
    slack = {key: figures.get(key) for key in ("setup_slack_shift_SS_ns", "hold_slack_shift_FF_ns")}
    if None in slack.values():
        raise InputFault(f"{report_path}: no shift-mode slacks")
    budget_rows = [["shift", "limits", f"{scan_budget['input_ns'][1] * 1000:g}",
                    f"{scan_budget['output_ns'][1] * 1000:g}", scan_budget.get("driver", "."),
                    f"{scan_budget.get('load_ff', '.')}"]]
    for mode in ("shift", "func"):
        delays = constraints[mode]["delays"]
        values = [sorted({value for (port, kind, bound), value in delays.items()
                          if port.startswith("scan_") and kind == direction and bound == "max"})
                  for direction in ("input", "output")]
        if not all(values):
            raise InputFault(f"the views' {mode} constraints give the scan ports no input or output delay")
        budget_rows.append([mode, f"``{design}{'' if mode == 'func' else '_' + mode}.sdc``",
                            *(", ".join(f"{value:g}" for value in each) for each in values), ".", "."])
    write(out, "scan.rst", [scan_table, " ".join(notes)])
    write(out, "shift.rst", [
        table(["Clock", "Shift period (ns)", "Setup uncertainty (ps)", "Hold uncertainty (ps)"], shift_rows),
        table(["Mode", "From", "Input delay, max (ps)", "Output delay, max (ps)", "Driver", "Load (fF)"],
              budget_rows),
        f"Sign-off slack in the shift mode: setup {slack['setup_slack_shift_SS_ns'] * 1000:+.1f} ps at SS, "
        f"hold {slack['hold_slack_shift_FF_ns'] * 1000:+.1f} ps at FF."])

    # Power
    item = next((item for item in checks.get("power", {}).get("items", []) if item.get("name") == "total"), None)
    condition = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", item["text"]) if item else None
    if not condition:
        raise InputFault(f"{report_path}: no total power item with its run, mode and corner")
    keys = [("Total", "power_mw"), ("SRAMs", "macro_power_mw"), ("Clock network", "clock_power_mw"),
            ("Registers", "sequential_power_mw"), ("Logic", "combinational_power_mw"),
            ("Leakage", "leakage_power_mw"), ("Internal", "internal_power_mw"), ("Switching", "switching_power_mw")]
    rows = []
    for label, key in keys:
        if key not in figures:
            raise InputFault(f"{report_path}: no figure {key}")
        rows.append([label, f"{figures[key]:.1f}"])
    for key in ("workload_ns", "workload_energy_nj"):
        if key not in figures:
            raise InputFault(f"{report_path}: no figure {key}")
    power_text = (f"From the sign-off power check, on its run {condition.group(1)} in the {condition.group(2)} "
                  f"mode at {condition.group(3)}, over {figures['workload_ns'] / 1000:.1f} us of the workload "
                  f"({figures['workload_energy_nj']:.0f} nJ).")
    macros = {}
    for name, (master, _) in instances.items():
        if master in limits.get("power", {}).get("macro_mw", {}):
            macros[master] = macros.get(master, 0) + 1
    estimates = limits.get("power", {}).get("macro_mw", {})
    if not estimates or set(macros) != set(estimates):
        raise InputFault(f"the SRAMs of the netlist ({sorted(macros)}) and of [power.macro_mw] "
                         f"({sorted(estimates)}) differ")
    macro_rows = [[f"``{master}``", macros[master], f"{estimates[master]:g}", f"{macros[master] * estimates[master]:g}"]
                  for master in sorted(estimates)]
    macro_rows.append(["all", sum(macros.values()), ".", f"{sum(macros[m] * estimates[m] for m in estimates):g}"])
    drop_rows = []
    limit = limits.get("limits", {}).get("ir_drop_pct")
    if limit is None:
        raise InputFault(f"{args.limits}: no ir_drop_pct")
    for item in checks.get("ir", {}).get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", item["text"])
        if not value:
            raise InputFault(f"{report_path}: cannot read the drop item '{item['text']}'")
        drop, bar, millivolts, place = value.groups()
        if float(bar) != float(limit):
            raise InputFault(f"{report_path}: drop bar {bar}% differs from the limits' {limit}%")
        drop_rows.append([match.group(1), f"{float(drop):.2f}", f"{float(millivolts):.1f}", f"{limit:g}",
                          f"{100 * float(drop) / limit:.0f}%", f"``{place}``"])
    if len(drop_rows) != 2:
        raise InputFault(f"{report_path}: {len(drop_rows)} drop items, one for each rail expected")
    write(out, "power.rst", [table(["Share", "Power (mW)"], rows), power_text])
    write(out, "srams.rst", [table(["SRAM", "Count", "Estimate (mW each)", "Estimate (mW)"], macro_rows)])
    write(out, "drop.rst", [table(["Rail", "Drop (%)", "Drop (mV)", "Limit (%)", "Share of the limit",
                                   "Worst place"], drop_rows),
                            f"The report's notes on the drop: {'; '.join(checks['ir'].get('notes', [])) or 'none'}."])

    # Notes of the sign-off report
    rows = []
    for name in NOTED_CHECKS:
        if name not in checks:
            raise InputFault(f"{report_path}: no check {name}")
        for note in checks[name].get("notes", []):
            rows.append([name, checks[name].get("status", "?"), escape(note)])
    write(out, "notes.rst", [table(["Check", "Status", "Note"], rows)])

    for corner, result in timing.items():
        print(f"tables: {corner} timer done, {result['unannotated']} unannotated drivers without loads")


if __name__ == "__main__":
    sys.exit(main())

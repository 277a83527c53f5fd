#!/usr/bin/env python3
# Metal-only ECO check: the ECO'd layout may differ from the base in its routing alone

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LIST_LIMIT = 20

STATEMENT_SECTIONS = ("COMPONENTS", "NETS", "SPECIALNETS")
OTHER_SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS",
                  "FILLS", "SCANCHAINS", "GROUPS", "STYLES", "PROPERTYDEFINITIONS", "BEGINEXT")
FLOORPLAN_STATEMENTS = ("DESIGN", "UNITS", "DIEAREA", "ROW")

PLACEMENTS = ("PLACED", "FIXED", "COVER", "UNPLACED")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
NET_KEYWORDS = {"SHIELDNET", "VPIN", "SUBNET", "XTALK", "NONDEFAULTRULE", "ROUTED", "FIXED", "COVER",
                "NOSHIELD", "SOURCE", "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "USE", "PATTERN", "ESTCAP",
                "WEIGHT", "PROPERTY"}
SPECIAL_KEYWORDS = {"VOLTAGE", "POLYGON", "RECT", "VIA", "ROUTED", "FIXED", "COVER", "SHIELD", "SOURCE",
                    "FIXEDBUMP", "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY"}
CELL_KINDS = (("fill", "FILLER"), ("decap", "DECAP"), ("tap", "TAPCELL"))


class InputError(Exception):
    pass


def capped(items, limit=LIST_LIMIT):
    items = list(items)
    lines = ["  " + item for item in items[:limit]]
    if len(items) > limit:
        lines.append("  ... and %d more" % (len(items) - limit))
    return lines


def plain(name):
    return name.replace("\\", "")


# DEF reading

def read_def(path):
    if not os.path.isfile(path):
        raise InputError("%s: no such file" % path)
    design = {"path": path, "floorplan": [], "other": {}, "declared": {}}
    for section in STATEMENT_SECTIONS:
        design[section] = {}
    section = None
    other_lines = None
    statement = None
    closed = True
    ended = False

    def finish(number):
        if statement is None:
            return
        if not closed:
            raise InputError("%s:%d: statement in %s does not end with ';'" % (path, number, section))
        words = statement[0].split()
        if len(words) < 2:
            raise InputError("%s:%d: statement in %s has no name" % (path, number, section))
        table = design[section]
        if words[1] in table:
            raise InputError("%s:%d: %s %s is given twice" % (path, number, section, words[1]))
        table[words[1]] = "\n".join(statement)

    with open(path, encoding="latin-1") as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text[0] == "#":
                continue

            if section is None:
                words = text.split()
                if words == ["END", "DESIGN"]:
                    ended = True
                    break
                if words[0] in STATEMENT_SECTIONS or words[0] in OTHER_SECTIONS:
                    section = words[0]
                    if section in design["declared"] or section in design["other"]:
                        raise InputError("%s:%d: second %s section" % (path, number, section))
                    if section in STATEMENT_SECTIONS:
                        if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                            raise InputError("%s:%d: cannot read the %s header" % (path, number, section))
                        design["declared"][section] = int(words[1])
                        statement = None
                        closed = True
                    else:
                        other_lines = []
                elif words[0] in FLOORPLAN_STATEMENTS:
                    design["floorplan"].append(" ".join(words))
                continue

            if text == "END " + section:
                if section in STATEMENT_SECTIONS:
                    finish(number)
                    declared = design["declared"][section]
                    read = len(design[section])
                    if read != declared:
                        raise InputError("%s: %s declares %d entries, %d read" % (path, section, declared, read))
                else:
                    design["other"][section] = hash("\n".join(other_lines))
                section = None
                continue

            if section in STATEMENT_SECTIONS:
                if text[0] == "-":
                    finish(number)
                    statement = [text]
                elif statement is None or closed:
                    raise InputError("%s:%d: text outside a statement in %s" % (path, number, section))
                else:
                    statement.append(text)
                closed = text[-1] == ";"
            else:
                other_lines.append(text)

    if section is not None:
        raise InputError("%s: ends inside %s (cut short?)" % (path, section))
    if not ended:
        raise InputError("%s: ends before END DESIGN (cut short?)" % path)
    for section in STATEMENT_SECTIONS:
        if section not in design["declared"]:
            raise InputError("%s: has no %s section" % (path, section))
    return design


def split_clauses(tokens, keywords, where):
    clauses = []
    for position, token in enumerate(tokens):
        if token == "+" and (keywords is None or
                             (position + 1 < len(tokens) and tokens[position + 1] in keywords)):
            clauses.append([])
        elif not clauses:
            raise InputError("%s: cannot read '%s'" % (where, " ".join(tokens[:8])))
        else:
            clauses[-1].append(token)
    for clause in clauses:
        if not clause:
            raise InputError("%s: empty '+' clause" % where)
    return clauses


Component = collections.namedtuple("Component", "master status location orientation extras")


def parse_component(name, text, path):
    where = "%s: component %s" % (path, name)
    tokens = text.split()
    if len(tokens) < 3 or tokens[-1] != ";":
        raise InputError("%s: cannot read" % where)
    status = location = orientation = None
    extras = []
    for clause in split_clauses(tokens[3:-1], None, where):
        keyword = clause[0]
        if keyword == "UNPLACED":
            status = keyword
        elif keyword in PLACEMENTS:
            if len(clause) != 6 or clause[1] != "(" or clause[4] != ")" or clause[5] not in ORIENTATIONS:
                raise InputError("%s: cannot read its placement '%s'" % (where, " ".join(clause)))
            try:
                location = (int(clause[2]), int(clause[3]))
            except ValueError:
                raise InputError("%s: cannot read its location '%s'" % (where, " ".join(clause)))
            status = keyword
            orientation = clause[5]
        else:
            extras.append(" ".join(clause))
    return Component(tokens[2], status, location, orientation, tuple(sorted(extras)))


def parse_net(name, text, special, path):
    where = "%s: net %s" % (path, name)
    tokens = text.split()
    if len(tokens) < 3 or tokens[-1] != ";":
        raise InputError("%s: cannot read" % where)
    body = tokens[2:-1]

    connections = []
    position = 0
    while position < len(body) and body[position] == "(":
        try:
            close = body.index(")", position)
        except ValueError:
            raise InputError("%s: unclosed connection" % where)
        connections.append(" ".join(body[position + 1:close]))
        position = close + 1

    segments = collections.Counter()
    attributes = []
    keywords = SPECIAL_KEYWORDS if special else NET_KEYWORDS
    for clause in split_clauses(body[position:], keywords, where):
        keyword = clause[0]
        if keyword not in WIRING:
            attributes.append(" ".join(clause))
            continue
        part = []
        for token in clause[1:]:
            if token == "NEW":
                segments[keyword + " " + " ".join(part)] += 1
                part = []
            else:
                part.append(token)
        segments[keyword + " " + " ".join(part)] += 1
    return sorted(connections), segments, sorted(attributes)


def cell_kind(master):
    for kind, prefix in CELL_KINDS:
        if master.startswith(prefix):
            return kind
    return "logic"


# DEF comparison

def compare_components(base, eco, result):
    base_cells = {name: parse_component(name, text, base["path"]) for name, text in base["COMPONENTS"].items()}
    eco_cells = {name: parse_component(name, text, eco["path"]) for name, text in eco["COMPONENTS"].items()}
    result["component_kinds"] = collections.Counter(cell_kind(cell.master) for cell in base_cells.values())

    changes = collections.defaultdict(list)
    for name in sorted(base_cells.keys() - eco_cells.keys()):
        cell = base_cells[name]
        changes["removed"].append("%s (%s at %s)" % (name, cell.master, microns(cell.location, base)))
    for name in sorted(eco_cells.keys() - base_cells.keys()):
        cell = eco_cells[name]
        changes["added"].append("%s (%s at %s)" % (name, cell.master, microns(cell.location, eco)))
    for name in sorted(base_cells.keys() & eco_cells.keys()):
        old, new = base_cells[name], eco_cells[name]
        if old == new:
            continue
        if old.master != new.master:
            changes["remastered"].append("%s: %s to %s" % (name, old.master, new.master))
        if old.location != new.location:
            changes["moved"].append("%s (%s): %s to %s" % (name, new.master, microns(old.location, base),
                                                          microns(new.location, eco)))
        if old.orientation != new.orientation:
            changes["turned"].append("%s (%s): %s to %s" % (name, new.master, old.orientation, new.orientation))
        if old.status != new.status:
            changes["status"].append("%s (%s): %s to %s" % (name, new.master, old.status, new.status))
        if old.extras != new.extras:
            changes["other"].append("%s (%s): '%s' to '%s'" % (name, new.master, " ".join(old.extras),
                                                               " ".join(new.extras)))
    result["components"] = (len(base_cells), len(eco_cells))
    result["component_changes"] = changes


def microns(location, design):
    if location is None:
        return "no location"
    units = design["units"]
    return "(%g, %g)" % (location[0] / units, location[1] / units)


def compare_nets(base, eco, section, listed, result):
    special = section == "SPECIALNETS"
    old_nets, new_nets = base[section], eco[section]
    changed = {}
    for name in old_nets.keys() | new_nets.keys():
        old, new = old_nets.get(name), new_nets.get(name)
        if old == new:
            continue
        if old is None:
            changed[name] = "added"
            continue
        if new is None:
            changed[name] = "removed"
            continue
        old_parts = parse_net(name, old, special, base["path"])
        new_parts = parse_net(name, new, special, eco["path"])
        aspects = []
        if old_parts[0] != new_parts[0]:
            removed = len(set(old_parts[0]) - set(new_parts[0]))
            added = len(set(new_parts[0]) - set(old_parts[0]))
            aspects.append("connections removed %d, added %d" % (removed, added))
        if old_parts[1] != new_parts[1]:
            removed = sum((old_parts[1] - new_parts[1]).values())
            added = sum((new_parts[1] - old_parts[1]).values())
            aspects.append("wiring segments removed %d, added %d" % (removed, added))
        if old_parts[2] != new_parts[2]:
            aspects.append("attributes '%s' to '%s'" % (" ".join(old_parts[2]), " ".join(new_parts[2])))
        if aspects:
            changed[name] = ", ".join(aspects)
    result[section] = (len(old_nets), len(new_nets), changed)

    if special:
        return
    in_either = {plain(name) for name in old_nets.keys() | new_nets.keys()}
    changed_plain = {plain(name) for name in changed}
    result["outside_list"] = sorted(name for name in changed if plain(name) not in listed)
    result["listed_unchanged"] = sorted(name for name in listed if name in in_either and name not in changed_plain)
    result["listed_unknown"] = sorted(name for name in listed if name not in in_either)


def compare_defs(base_path, eco_path, listed, result):
    base = read_def(base_path)
    eco = read_def(eco_path)
    for design in (base, eco):
        units = [line.split() for line in design["floorplan"] if line.startswith("UNITS ")]
        names = [line.split()[1] for line in design["floorplan"] if line.startswith("DESIGN ")]
        if len(units) != 1 or len(units[0]) != 5 or not units[0][3].isdigit():
            raise InputError("%s: cannot read UNITS DISTANCE MICRONS" % design["path"])
        if len(names) != 1:
            raise InputError("%s: cannot read DESIGN" % design["path"])
        design["units"] = int(units[0][3])
        design["name"] = names[0]
    result["design"] = base["name"]

    if base["floorplan"] != eco["floorplan"]:
        only_base = sorted(set(base["floorplan"]) - set(eco["floorplan"]))
        only_eco = sorted(set(eco["floorplan"]) - set(base["floorplan"]))
        result["failures"].append("DEF design, units, die area or rows differ")
        result["details"].append(("DEF floorplan lines only in the base", capped(only_base)))
        result["details"].append(("DEF floorplan lines only in the ECO", capped(only_eco)))

    compare_components(base, eco, result)
    compare_nets(base, eco, "NETS", listed, result)
    compare_nets(base, eco, "SPECIALNETS", listed, result)

    sections = sorted(set(base["other"]) | set(eco["other"]))
    result["other_sections"] = [section for section in sections
                                if base["other"].get(section) != eco["other"].get(section)]


# GDS layers from the kit

class LayerMap:
    def __init__(self, technology_path):
        if not os.path.isfile(technology_path):
            raise InputError("%s: no such file" % technology_path)
        try:
            technology = ElementTree.parse(technology_path).getroot()
        except ElementTree.ParseError as error:
            raise InputError("%s: %s" % (technology_path, error))
        layer_map = technology.findtext("reader-options/lefdef/layer-map") or ""
        self.numbers = {name: (int(layer), int(datatype)) for name, layer, datatype in
                        re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", layer_map)}
        self.stack = []
        for level in range(1, 10):
            for name in ("V%d" % level, "M%d" % (level + 1)):
                if name in self.numbers:
                    self.stack.append(name)
        for name in ("M1", "V1", "M2"):
            if name not in self.numbers:
                raise InputError("%s: the LEF/DEF layer map has no %s" % (technology_path, name))
        self.routing = {self.numbers[name][0]: name for name in self.stack}
        self.pad_layer = self.numbers["M1"][0]

        # Layer names for the report come from the layer properties beside the technology.
        self.labels = {}
        properties_name = technology.findtext("layer-properties_file")
        if properties_name:
            properties_path = os.path.join(os.path.dirname(technology_path), properties_name)
            if os.path.isfile(properties_path):
                for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
                    source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
                    label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
                    if source and label:
                        self.labels[(int(source.group(1)), int(source.group(2)))] = label

    def is_routing(self, layer):
        return layer[0] in self.routing

    def describe(self, layer):
        label = self.labels.get(layer)
        return "%d/%d %s" % (layer[0], layer[1], label) if label else "%d/%d" % layer


# GDS comparison

def read_gds(path):
    if not os.path.isfile(path):
        raise InputError("%s: no such file" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError("%s: %s" % (path, str(error).splitlines()[0]))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError("%s: %d top cells (%s), one expected" % (path, len(tops),
                                                                " ".join(cell.name for cell in tops[:5])))
    return layout


class CellLayers:
    # Via cells draw on routing layers and on no base layer but M1, where a V1 via has its
    # pad. Every other cell is a placed cell (standard cells, SRAMs).
    def __init__(self, layout, layers):
        self.layout = layout
        self.layers = layers
        self.indexes = [(index, layout.get_info(index)) for index in layout.layer_indexes()]
        self.cache = {}

    def drawn(self, cell_index):
        if cell_index not in self.cache:
            cell = self.layout.cell(cell_index)
            self.cache[cell_index] = {(info.layer, info.datatype) for index, info in self.indexes
                                      if not cell.bbox(index).empty()}
        return self.cache[cell_index]

    def is_via_cell(self, cell_index):
        drawn = self.drawn(cell_index)
        routed = [layer for layer in drawn if self.layers.is_routing(layer)]
        base = [layer for layer in drawn if not self.layers.is_routing(layer)]
        return bool(routed) and all(layer[0] == self.layers.pad_layer for layer in base)


class GdsDifferences:
    def __init__(self, dbu):
        self.dbu = dbu
        self.cell = None
        self.layer = None
        self.shapes = collections.Counter()
        self.samples = collections.defaultdict(list)
        self.instances = []
        self.cells_only = {"base": [], "eco": []}

    def watch(self, diff):
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_cell_in_a_only = lambda cell: self.cells_only["base"].append(cell.name)
        diff.on_cell_in_b_only = lambda cell: self.cells_only["eco"].append(cell.name)
        diff.on_instance_in_a_only = lambda array, properties: self.instance("base", array, properties)
        diff.on_instance_in_b_only = lambda array, properties: self.instance("eco", array, properties)
        for kind in ("box", "polygon", "path", "text", "edge", "edge_pair"):
            setattr(diff, "on_%s_in_a_only" % kind, self.shape_callback("base"))
            setattr(diff, "on_%s_in_b_only" % kind, self.shape_callback("eco"))

    def begin_cell(self, base_cell, eco_cell):
        self.cell = base_cell.name if base_cell is not None else eco_cell.name

    def begin_layer(self, info, base_index, eco_index):
        self.layer = (info.layer, info.datatype)

    def shape_callback(self, side):
        def record(shape, properties):
            key = (self.cell, self.layer, side)
            self.shapes[key] += 1
            if len(self.samples[key]) < 3:
                self.samples[key].append(str(shape.to_dtype(self.dbu)))
        return record

    def instance(self, side, array, properties):
        # The array belongs to the diff and is gone after the callback, so keep a copy.
        self.instances.append((self.cell, side, array.dup(), properties))


def instance_name(properties):
    if not properties:
        return None
    values = db.Layout.properties_hash(properties)
    return values.get(1, values.get("1"))


def describe_trans(array, dbu):
    trans = array.cplx_trans if array.is_complex() else array.trans
    text = "%s at (%g, %g)" % (str(trans).split()[0], trans.disp.x * dbu, trans.disp.y * dbu)
    if array.is_regular_array():
        text += " array %dx%d" % (array.na, array.nb)
    return text


def pad_windows(entries, cells, layers):
    windows = collections.defaultdict(db.Region)
    for side, array in entries:
        layout = cells[side].layout
        for index, info in cells[side].indexes:
            layer = (info.layer, info.datatype)
            if layers.is_routing(layer) or layer not in cells[side].drawn(array.cell_index):
                continue
            windows[layer].insert(array.bbox(layout, index))
    return {layer: region.merged() for layer, region in windows.items()}


def check_pads(windows, base, eco, layers):
    # Each changed via pad must lie on M1 that is there in both layouts anyway (the pin it
    # lands on), so the M1 drawing compared inside the pad's box must be the same.
    checked = 0
    differing = []
    for layer, region in sorted(windows.items()):
        base_index = base.find_layer(*layer)
        eco_index = eco.find_layer(*layer)
        for polygon in region.each():
            box = polygon.bbox()
            window = db.Region(box)
            pictures = []
            for layout, index in ((base, base_index), (eco, eco_index)):
                if index is None:
                    pictures.append(db.Region())
                else:
                    shapes = layout.top_cell().begin_shapes_rec_touching(index, box)
                    pictures.append(db.Region(shapes) & window)
            checked += 1
            if not (pictures[0] ^ pictures[1]).is_empty():
                differing.append("%s around (%g, %g)" % (layers.describe(layer), box.center().x * base.dbu,
                                                         box.center().y * base.dbu))
    return checked, differing


def compare_gds(base_path, eco_path, layers, result):
    base = read_gds(base_path)
    eco = read_gds(eco_path)
    base_top, eco_top = base.top_cell(), eco.top_cell()
    result["gds_cells"] = (base.cells(), eco.cells())
    if base_top.name != eco_top.name:
        result["failures"].append("GDS top cells differ: %s and %s" % (base_top.name, eco_top.name))
        return
    if result.get("design") and base_top.name != result["design"]:
        result["failures"].append("GDS top cell %s is not the DEF design %s" % (base_top.name, result["design"]))
    if abs(base.dbu - eco.dbu) > 1e-12:
        result["failures"].append("GDS database units differ: %g and %g um" % (base.dbu, eco.dbu))
        return
    dbu = base.dbu

    differences = GdsDifferences(dbu)
    diff = db.LayoutDiff()
    differences.watch(diff)
    diff.compare(base_top, eco_top, db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames |
                 db.LayoutDiff.DontSummarizeMissingLayers)
    cells = {"base": CellLayers(base, layers), "eco": CellLayers(eco, layers)}

    def via_cell(side, name):
        cell = cells[side].layout.cell(name)
        return cell is not None and cells[side].is_via_cell(cell.cell_index())

    # Cells and their contents
    top_name = base_top.name
    routing = collections.defaultdict(collections.Counter)
    base_layer_changes = []
    master_changes = []
    for (cell, layer, side), count in sorted(differences.shapes.items()):
        word = "removed" if side == "base" else "added"
        samples = "; ".join(differences.samples[(cell, layer, side)])
        if cell == top_name:
            if layers.is_routing(layer):
                routing[layer[0]]["top shapes " + word] += count
            else:
                base_layer_changes.append("top cell, %s, %s %d: %s" % (layers.describe(layer), word, count,
                                                                       samples))
        elif via_cell(side, cell) and layers.is_routing(layer):
            routing[layer[0]]["via cell shapes " + word] += count
        elif via_cell(side, cell):
            base_layer_changes.append("via cell %s, %s, %s %d: %s" % (cell, layers.describe(layer), word, count,
                                                                      samples))
        else:
            master_changes.append("cell %s, %s, %s %d: %s" % (cell, layers.describe(layer), word, count,
                                                              samples))
    for side, word in (("base", "the base"), ("eco", "the ECO")):
        for name in sorted(differences.cells_only[side]):
            if not via_cell(side, name):
                master_changes.append("cell %s only in %s" % (name, word))

    # Instances: placed cells must stay, vias may change
    placed = {"base": {}, "eco": {}}
    unnamed = []
    pads = []
    for cell, side, array, properties in differences.instances:
        layout = cells[side].layout
        child = layout.cell(array.cell_index).name
        if cell != top_name:
            master_changes.append("cell %s: instance of %s %s only in the %s" % (
                cell, child, describe_trans(array, dbu), "base" if side == "base" else "ECO"))
        elif cells[side].is_via_cell(array.cell_index):
            word = "removed" if side == "base" else "added"
            for layer in cells[side].drawn(array.cell_index):
                if layers.is_routing(layer):
                    routing[layer[0]]["vias " + word] += 1
            pads.append((side, array))
        else:
            name = instance_name(properties)
            entry = (child, array, name)
            if name is None or name in placed[side]:
                unnamed.append((side, entry))
            else:
                placed[side][name] = entry

    instance_changes = collections.defaultdict(list)
    for name in sorted(placed["base"].keys() | placed["eco"].keys()):
        old, new = placed["base"].get(name), placed["eco"].get(name)
        if new is None:
            instance_changes["removed"].append("%s (%s %s)" % (name, old[0], describe_trans(old[1], dbu)))
        elif old is None:
            instance_changes["added"].append("%s (%s %s)" % (name, new[0], describe_trans(new[1], dbu)))
        else:
            if old[0] != new[0]:
                instance_changes["remastered"].append("%s: %s to %s" % (name, old[0], new[0]))
            old_trans, new_trans = old[1].cplx_trans, new[1].cplx_trans
            if old_trans.disp != new_trans.disp:
                instance_changes["moved"].append("%s (%s): %s to %s" % (
                    name, new[0], describe_trans(old[1], dbu), describe_trans(new[1], dbu)))
            if old_trans.angle != new_trans.angle or old_trans.is_mirror() != new_trans.is_mirror():
                instance_changes["turned"].append("%s (%s): %s to %s" % (
                    name, new[0], describe_trans(old[1], dbu), describe_trans(new[1], dbu)))
            if old[0] == new[0] and old_trans == new_trans:
                instance_changes["other"].append("%s (%s): properties or array differ" % (name, new[0]))
    for side, (child, array, name) in unnamed:
        instance_changes["removed" if side == "base" else "added"].append(
            "%s (%s %s)" % (name or "unnamed", child, describe_trans(array, dbu)))

    windows = pad_windows(pads, cells, layers)
    checked, differing = check_pads(windows, base, eco, layers)
    for text in differing:
        base_layer_changes.append("via pads change the drawing of %s" % text)

    result["gds_routing"] = routing
    result["gds_base_changes"] = base_layer_changes
    result["gds_master_changes"] = master_changes
    result["gds_instance_changes"] = instance_changes
    result["gds_pads"] = (len(pads), checked, len(differing))
    if base_layer_changes:
        result["failures"].append("GDS base layer differences: %d" % len(base_layer_changes))
    if master_changes:
        result["failures"].append("GDS cell content differences: %d" % len(master_changes))
    count = sum(len(items) for items in instance_changes.values())
    if count:
        result["failures"].append("GDS placed cell instances differ: %d" % count)


# Report

def summary_lines(result, layers):
    lines = []
    if "components" in result:
        changes = result["component_changes"]
        kinds = result["component_kinds"]
        lines.append("Components: %d base, %d ECO (base: %s)" % (
            result["components"][0], result["components"][1],
            ", ".join("%s %d" % (kind, kinds[kind]) for kind in ("logic", "fill", "decap", "tap"))))
        lines.append("  added %d, removed %d, moved %d, remastered %d, turned %d, status %d, other %d" % tuple(
            len(changes[kind]) for kind in ("added", "removed", "moved", "remastered", "turned", "status", "other")))
    if "NETS" in result:
        old, new, changed = result["NETS"]
        lines.append("Nets: %d base, %d ECO, %d changed (%d outside the list), %d listed" % (
            old, new, len(changed), len(result["outside_list"]), result["listed"]))
        lines.append("  listed but unchanged %d, listed but in neither DEF %d" % (
            len(result["listed_unchanged"]), len(result["listed_unknown"])))
        old, new, changed = result["SPECIALNETS"]
        lines.append("Special nets: %d base, %d ECO, %d changed" % (old, new, len(changed)))
    if "gds_routing" in result:
        changes = result["gds_instance_changes"]
        lines.append("GDS cells: %d base, %d ECO" % result["gds_cells"])
        lines.append("  placed instances: added %d, removed %d, moved %d, remastered %d, turned %d, other %d" % tuple(
            len(changes[kind]) for kind in ("added", "removed", "moved", "remastered", "turned", "other")))
        lines.append("  cell content differences %d, base layer differences %d" % (
            len(result["gds_master_changes"]), len(result["gds_base_changes"])))
        vias, checked, differing = result["gds_pads"]
        lines.append("  vias added or removed %d, M1 pad windows compared %d, differing %d" % (vias, checked, differing))
        changed = [layers.routing[number] for number in sorted(result["gds_routing"],
                                                             key=lambda number: layers.stack.index(layers.routing[number]))]
        lines.append("  routing layers changed: %s" % (" ".join(changed) if changed else "none"))
    lines.append("Failures %d, warnings %d" % (len(result["failures"]), len(result["warnings"])))
    return lines


def detail_lines(result, layers):
    lines = []
    for title, items in result["details"]:
        lines += ["", title] + items
    if "components" in result:
        for kind, items in sorted(result["component_changes"].items()):
            if items:
                lines += ["", "DEF components %s" % kind] + capped(items)
    if "NETS" in result:
        changed = result["NETS"][2]
        if changed:
            lines += ["", "Nets changed"]
            lines += capped("%s: %s%s" % (name, changed[name], "" if plain(name) in result["listed_set"]
                                          else " (not listed)") for name in sorted(changed))
        if result["listed_unchanged"]:
            lines += ["", "Listed nets without a change"] + capped(result["listed_unchanged"])
        if result["listed_unknown"]:
            lines += ["", "Listed nets in neither DEF"] + capped(result["listed_unknown"])
        changed = result["SPECIALNETS"][2]
        if changed:
            lines += ["", "Special nets changed"] + capped("%s: %s" % (name, changed[name]) for name in sorted(changed))
        if result["other_sections"]:
            lines += ["", "Other DEF sections that differ (not checked)"] + capped(result["other_sections"])
    if "gds_routing" in result:
        for kind, items in sorted(result["gds_instance_changes"].items()):
            if items:
                lines += ["", "GDS placed instances %s" % kind] + capped(items)
        if result["gds_master_changes"]:
            lines += ["", "GDS cell contents"] + capped(result["gds_master_changes"])
        if result["gds_base_changes"]:
            lines += ["", "GDS base layers"] + capped(result["gds_base_changes"])
        lines += ["", "GDS routing layers (information)",
                  "  %-4s %-7s %14s %14s %12s %12s" % ("name", "layer", "shapes removed", "shapes added",
                                                       "vias removed", "vias added")]
        for name in layers.stack:
            number = layers.numbers[name][0]
            counts = result["gds_routing"].get(number, collections.Counter())
            lines.append("  %-4s %-7s %14d %14d %12d %12d%s" % (
                name, number, counts["top shapes removed"], counts["top shapes added"], counts["vias removed"],
                counts["vias added"], "  changed" if counts else ""))
            if counts["via cell shapes removed"] or counts["via cell shapes added"]:
                lines.append("       via cell shapes removed %d, added %d" % (counts["via cell shapes removed"],
                                                                            counts["via cell shapes added"]))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare a routed base layout with its metal-only ECO.")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--nets", required=True, help="nets that the ECO changes, one a line")
    parser.add_argument("--report", required=True)
    parser.add_argument("--technology", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                             "platforms/asap7/KLayout/asap7.lyt"),
                        help="KLayout technology file whose LEF/DEF layer map gives the GDS layers")
    arguments = parser.parse_args()

    result = {"failures": [], "warnings": [], "details": []}
    layers = None
    start = time.time()
    timing = []
    error = None
    try:
        layers = LayerMap(arguments.technology)
        if not os.path.isfile(arguments.nets):
            raise InputError("%s: no such file" % arguments.nets)
        with open(arguments.nets) as stream:
            listed = {plain(line.strip()) for line in stream if line.strip() and not line.startswith("#")}
        result["listed"] = len(listed)
        result["listed_set"] = listed

        compare_defs(arguments.base_def, arguments.eco_def, listed, result)
        timing.append("DEF %.0f s" % (time.time() - start))
        changes = result["component_changes"]
        if any(changes.values()):
            result["failures"].append("DEF components differ: %d" % sum(len(items) for items in changes.values()))
        if result["outside_list"]:
            result["failures"].append("nets outside the list changed: %d" % len(result["outside_list"]))
        if result["SPECIALNETS"][2]:
            result["failures"].append("special nets changed: %s" % " ".join(sorted(result["SPECIALNETS"][2])))
        if result["listed_unchanged"]:
            result["warnings"].append("listed nets without a change: %d" % len(result["listed_unchanged"]))
        if result["listed_unknown"]:
            result["warnings"].append("listed nets in neither DEF: %d" % len(result["listed_unknown"]))
        if "PINS" in result["other_sections"]:
            result["warnings"].append("the PINS section differs")

        middle = time.time()
        compare_gds(arguments.base_gds, arguments.eco_gds, layers, result)
        timing.append("GDS %.0f s" % (time.time() - middle))
    except InputError as problem:
        error = str(problem)
        result["failures"].append("cannot compare: " + error)
    except Exception as problem:
        error = "%s: %s" % (type(problem).__name__, problem)
        result["failures"].append("cannot compare: " + error)

    verdict = "eco_compare: %s" % ("FAIL" if result["failures"] else "PASS")
    head = ["ECO comparison of %s" % result.get("design", "the block"),
            "Base: %s, %s" % (arguments.base_def, arguments.base_gds),
            "ECO:  %s, %s" % (arguments.eco_def, arguments.eco_gds),
            "Nets list: %s" % arguments.nets, ""]
    if error is None:
        head += summary_lines(result, layers)
    head += ["", "Failures"] + capped(result["failures"]) if result["failures"] else []
    head += ["", "Warnings"] + capped(result["warnings"]) if result["warnings"] else []
    body = detail_lines(result, layers) if error is None else []
    tail = ["", "Run time %.0f s%s" % (time.time() - start, " (%s)" % ", ".join(timing) if timing else ""), verdict]

    try:
        directory = os.path.dirname(os.path.abspath(arguments.report))
        os.makedirs(directory, exist_ok=True)
        with open(arguments.report, "w") as stream:
            stream.write("\n".join(head + body + tail) + "\n")
    except OSError as problem:
        print("eco_compare: cannot write %s: %s" % (arguments.report, problem))
        verdict = "eco_compare: FAIL"
    print("\n".join(head + tail[1:]))
    print("Report: %s" % arguments.report)
    if error is not None:
        return 2
    return 1 if verdict.endswith("FAIL") else 0


if __name__ == "__main__":
    sys.exit(main())

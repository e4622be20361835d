#!/usr/bin/env python3
# ==============================================================================
# base_layer_check.py    base layers and placement unchanged by an ECO
# ==============================================================================

import argparse
import collections
import gzip
import os
import re
import sys
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db


# ------------------------------------------------------------------------------
# Layers that a metal-only ECO may change
# ------------------------------------------------------------------------------

# Standard-cell pins are on M1, so the first via above them (V1) and every
# routing metal and via from there up may change, as may a layer named Pad
# above the stack. Every datatype of these layers counts (drawing, pin, label).
METAL_NAME = re.compile(r"^M(\d+)$", re.IGNORECASE)
CUT_NAME = re.compile(r"^V(\d+)$", re.IGNORECASE)
ABOVE_STACK = ("PAD",)

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SHOWN = 5


class InputError(Exception):
    pass


def base_name(name):
    return name.split(".")[0].split("/")[0]


def may_change(name):
    layer = base_name(name)
    metal = METAL_NAME.match(layer)
    if metal:
        return int(metal.group(1)) >= 2
    cut = CUT_NAME.match(layer)
    if cut:
        return int(cut.group(1)) >= 1
    return layer.upper() in ABOVE_STACK


def is_cut(name):
    cut = CUT_NAME.match(base_name(name))
    return bool(cut) and int(cut.group(1)) >= 1


def is_routing(name):
    return bool(METAL_NAME.match(base_name(name))) or may_change(name)


def stack_order(name):
    layer = base_name(name)
    metal = METAL_NAME.match(layer)
    cut = CUT_NAME.match(layer)
    if metal:
        return 2 * int(metal.group(1))
    if cut:
        return 2 * int(cut.group(1)) + 1
    return 1000


# ------------------------------------------------------------------------------
# Layer names
# ------------------------------------------------------------------------------

def read_layer_map(path):
    names = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read layer map {path}: {error.strerror}")
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                raise InputError(f"{path}:{number}: cannot parse layer map line '{line}'")
            name, purpose = fields[0], fields[1]
            key = (int(fields[2]), int(fields[3]))
            if key in names and names[key][0] != name:
                raise InputError(f"{path}:{number}: {key[0]}/{key[1]} is named both "
                                 f"{names[key][0]} and {name}")
            names.setdefault(key, (name, purpose))
    if not names:
        raise InputError(f"layer map {path} names no layer")
    return names


def read_lyt_names(path):
    # The technology's LEF/DEF reader writes the die area and the cell
    # outlines on 235/0, a number that the kit's map leaves unnamed.
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"cannot read technology {path}: {error}")
    node = tree.find("./reader-options/lefdef/layer-map")
    if node is None or not node.text:
        raise InputError(f"technology {path} has no LEF/DEF layer map")
    text = node.text.strip()
    match = re.fullmatch(r"layer_map\((.*)\)", text, re.DOTALL)
    if not match:
        raise InputError(f"{path}: cannot parse LEF/DEF layer map '{text[:60]}'")
    names = {}
    for entry in re.findall(r"'([^']*)'", match.group(1)):
        parsed = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if not parsed:
            raise InputError(f"{path}: cannot parse layer map entry '{entry}'")
        name, layer, datatype = parsed.groups()
        names[(int(layer), int(datatype))] = (name.split(".")[0], (name.split(".") + ["drawing"])[1].lower())
    return names


def layer_names(args):
    names = {key: value + ("kit map",) for key, value in read_layer_map(args.layermap).items()}
    if args.lyt:
        for key, value in read_lyt_names(args.lyt).items():
            names.setdefault(key, value + ("technology",))
    return names


def name_by_number(names, keys):
    # The LEF/DEF reader puts the pins and labels of a layer that its map
    # gives no number for on a free datatype of the same layer number (the V1
    # pins of some flip-flops land on 21/1 and 21/2). Such a datatype is named
    # after its layer number when the map gives that number one name only.
    by_number = collections.defaultdict(set)
    for (number, _), (name, _, _) in names.items():
        by_number[number].add(base_name(name))
    found = {}
    for key in keys:
        if key not in names and len(by_number.get(key[0], ())) == 1:
            found[key] = (next(iter(by_number[key[0]])), f"datatype{key[1]}", "layer number")
    return found


# ------------------------------------------------------------------------------
# GDS reading
# ------------------------------------------------------------------------------

def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise InputError(f"no GDS file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read GDS {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise InputError(f"{path} has no cell {top_name}")
    else:
        tops = [layout.cell(index) for index in layout.each_top_cell()]
        if len(tops) != 1:
            raise InputError(f"{path} has {len(tops)} top cells, give --top")
        top = tops[0]
    return layout, top


def used_layers(layout):
    keys = {}
    for index in layout.layer_indexes():
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            info = layout.get_info(index)
            keys[(info.layer, info.datatype)] = index
    return keys


def via_cells(layout, top, layers, names):
    # Cells that the router places for vias carry only routing metal and at
    # least one cut from V1 up. They may come and go with the wiring.
    found = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.child_cells() > 0:
            continue
        held = [names.get(key, ("?",))[0] for key, index in layers.items()
                if not cell.shapes(index).is_empty()]
        if held and any(is_cut(name) for name in held) and all(is_routing(name) for name in held):
            found.add(cell.name)
    return found


def shape_text(shape):
    if shape.is_text():
        return "text " + str(shape.text)
    if shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
        return "polygon " + str(shape.polygon)
    if shape.is_edge():
        return "edge " + str(shape.edge)
    if shape.is_edge_pair():
        return "edge_pair " + str(shape.edge_pair)
    return "other " + str(shape)


def instance_key(instance, names):
    key = (names[instance.cell_index], str(instance.cplx_trans))
    if instance.is_regular_array():
        key += (str(instance.a), str(instance.b), instance.na, instance.nb)
    return key


def cell_contents(layout, cell, layers):
    names = {index: layout.cell(index).name for index in cell.each_child_cell()}
    contents = {}
    for key, index in layers.items():
        shapes = cell.shapes(index)
        if not shapes.is_empty():
            contents[key] = collections.Counter(shape_text(shape) for shape in shapes.each())
    contents["instances"] = collections.Counter(instance_key(instance, names) for instance in cell.each_inst())
    return contents


def scan_top(layout, top, vias):
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    via_indexes = {index for index, name in names.items() if name in vias}
    placed = collections.Counter()
    via_count = 0
    occurrences = collections.Counter({top.cell_index(): 1})
    for instance in top.each_inst():
        index = instance.cell_index
        count = instance.size()
        occurrences[index] += count
        if index in via_indexes:
            via_count += count
        else:
            placed[instance_key(instance, names)] += 1
    for index in layout.each_cell_top_down():
        if index == top.cell_index() or occurrences[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            occurrences[instance.cell_index] += occurrences[index] * instance.size()
    return placed, via_count, occurrences


# ------------------------------------------------------------------------------
# GDS comparison
# ------------------------------------------------------------------------------

class Side:
    def __init__(self, path, top_name):
        self.layout, self.top = read_gds(path, top_name)
        self.layers = used_layers(self.layout)

    def classify(self, names):
        self.vias = via_cells(self.layout, self.top, self.layers, names)
        self.placed, self.via_count, self.occurrences = scan_top(self.layout, self.top, self.vias)
        self.masters = {cell.name for cell in self.layout.each_cell()
                        if cell.cell_index() != self.top.cell_index() and cell.name not in self.vias}

    def flat_count(self, key):
        index = self.layers.get(key)
        if index is None:
            return 0
        return sum(self.layout.cell(cell).shapes(index).size() * count
                   for cell, count in self.occurrences.items())

    def top_count(self, key):
        index = self.layers.get(key)
        return 0 if index is None else self.top.shapes(index).size()

    def top_region(self, key):
        index = self.layers.get(key)
        return db.Region() if index is None else db.Region(self.top.shapes(index))

    def top_texts(self, key):
        index = self.layers.get(key)
        if index is None:
            return collections.Counter()
        return collections.Counter(str(shape.text) for shape in self.top.shapes(index).each()
                                   if shape.is_text())

    def flat_region(self, key, store):
        index = self.layers.get(key)
        if index is None:
            return db.Region()
        return db.Region(self.top.begin_shapes_rec(index), store)


def xor_area(first, second):
    difference = first ^ second
    return 0 if difference.is_empty() else difference.area()


def compare_gds(args, names, report, reasons):
    before = Side(args.before_gds, args.top)
    after = Side(args.after_gds, args.top)
    keys = sorted(set(before.layers) | set(after.layers))
    by_number = name_by_number(names, keys)
    names.update(by_number)
    before.classify(names)
    after.classify(names)
    dbu = before.layout.dbu
    if abs(before.layout.dbu - after.layout.dbu) > 1e-12:
        reasons.append(f"database unit {before.layout.dbu} changed to {after.layout.dbu}")
    if before.top.name != after.top.name:
        reasons.append(f"top cell {before.top.name} renamed {after.top.name}")

    # Layer table
    unnamed = [key for key in keys if key not in names]
    store = db.DeepShapeStore()
    rows = []
    changed_layers = []
    for key in keys:
        name, purpose, source = names.get(key, ("?", "?", "none"))
        allowed = key not in unnamed and may_change(name)
        row = [f"{name}.{purpose}", f"{key[0]}/{key[1]}", source, "may differ" if allowed else "fixed",
               before.top_count(key), after.top_count(key), before.flat_count(key), after.flat_count(key)]
        verdict = ["UNNAMED"] if key in unnamed else []
        if allowed:
            row += ["-", "-"]
        else:
            top_area = xor_area(before.top_region(key), after.top_region(key)) * dbu * dbu
            flat_area = xor_area(before.flat_region(key, store), after.flat_region(key, store)) * dbu * dbu
            if top_area > 0 or flat_area > 0:
                verdict.append("DIFF")
            if before.top_texts(key) != after.top_texts(key):
                verdict.append("TEXT DIFF")
            if "DIFF" in verdict or "TEXT DIFF" in verdict:
                label = f"{key[0]}/{key[1]}" if key in unnamed else f"{name}.{purpose} {key[0]}/{key[1]}"
                changed_layers.append(label)
            row += [f"{top_area:.6f}", f"{flat_area:.6f}"]
        rows.append(row + [", ".join(verdict) or "ok"])

    report.append("")
    report.append("Shape counts are of the top cell alone and of the flattened layout. XOR areas are in um2.")
    report.append("")
    header = ["Layer", "L/D", "Named by", "Change", "Top before", "Top after", "Flat before", "Flat after",
              "XOR top", "XOR flat", "Result"]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("-" * width for width in widths)
    report.append(rule)
    report.append("  ".join(f"{text:<{width}}" for text, width in zip(header, widths)))
    report.append(rule)
    for row in rows:
        report.append("  ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)))
    report.append(rule)
    if by_number:
        report.append("Named by layer number: " + ", ".join(
            f"{layer}/{datatype} ({names[(layer, datatype)][0]})" for layer, datatype in sorted(by_number))
            + ". The map names these layer numbers but not these datatypes.")
    if unnamed:
        reasons.append("layers not named in the layer map: "
                       + ", ".join(f"{layer}/{datatype}" for layer, datatype in unnamed))
    if changed_layers:
        reasons.append("fixed layers changed: " + ", ".join(changed_layers))

    # Cell definitions
    report.append("")
    report.append(f"Cell definitions: {len(before.masters)} before, {len(after.masters)} after "
                  f"(router via cells apart: {len(before.vias)} before, {len(after.vias)} after)")
    added = sorted(after.masters - before.masters)
    removed = sorted(before.masters - after.masters)
    altered = []
    for name in sorted(before.masters & after.masters):
        old = cell_contents(before.layout, before.layout.cell(name), before.layers)
        new = cell_contents(after.layout, after.layout.cell(name), after.layers)
        if old != new:
            layers = sorted(str(key) if key == "instances" else f"{key[0]}/{key[1]}"
                            for key in set(old) | set(new) if old.get(key) != new.get(key))
            altered.append(f"{name} ({', '.join(layers)})")
    for kind, items in (("added", added), ("removed", removed), ("changed", altered)):
        if items:
            report.append(f"  {kind}: {len(items)}, first: {', '.join(items[:SHOWN])}")
            reasons.append(f"cell definitions {kind}")
    if not (added or removed or altered):
        report.append("  every cell definition is identical")

    # Top-cell instances
    report.append("")
    report.append(f"Top-cell instances: {sum(before.placed.values())} before, {sum(after.placed.values())} after "
                  f"(router via instances apart: {before.via_count} before, {after.via_count} after)")
    gone = before.placed - after.placed
    new = after.placed - before.placed
    for kind, items in (("only before", gone), ("only after", new)):
        if items:
            listed = [f"{key[0]} {key[1]}" for key in sorted(items)[:SHOWN]]
            report.append(f"  {kind}: {sum(items.values())}, first: {'; '.join(listed)}")
    if gone or new:
        reasons.append("top-cell instances differ in the GDS")
    else:
        report.append("  every instance has the same cell and transformation")
    return sum(before.placed.values()), sum(after.placed.values())


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------

SKIPPED_SECTIONS = {"VIAS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS",
                    "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "SCANCHAINS", "STYLES",
                    "PINPROPERTIES", "SLOTS", "BEGINEXT"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
                     "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT",
                     "NAMESCASESENSITIVE"}
COMPONENT_ARGUMENTS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1,
                       "ROUTEHALO": 3}

Component = collections.namedtuple("Component", "master status x y orientation")


def tokens_of(text):
    return re.findall(r'"[^"]*"|[()]|[^\s()"]+', text)


# The form that the router writes, read without the general parser
PLAIN_COMPONENT = re.compile(r"- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (PLACED|FIXED|COVER) "
                             r"\( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)")


def parse_component(statement, where):
    plain = PLAIN_COMPONENT.fullmatch(statement)
    if plain:
        name, master, status, x, y, orientation = plain.groups()
        return name, Component(master, status, int(x), int(y), orientation)
    fields = statement.split()
    if len(fields) < 3 or fields[0] != "-":
        raise InputError(f"{where}: cannot parse component '{statement[:80]}'")
    name, master = fields[1], fields[2]
    rest = tokens_of(" ".join(fields[3:]))
    status, x, y, orientation = None, None, None, None
    position = 0
    while position < len(rest):
        if rest[position] != "+" or position + 1 >= len(rest):
            raise InputError(f"{where}: cannot parse component {name} near '{' '.join(rest[position:position + 4])}'")
        keyword = rest[position + 1]
        position += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            part = rest[position:position + 5]
            if len(part) < 5 or part[0] != "(" or part[3] != ")" or part[4] not in ORIENTATIONS:
                raise InputError(f"{where}: cannot parse placement of component {name}")
            try:
                x, y = int(part[1]), int(part[2])
            except ValueError:
                raise InputError(f"{where}: cannot parse location of component {name}")
            status, orientation = keyword, part[4]
            position += 5
        elif keyword == "UNPLACED":
            status = keyword
        elif keyword == "HALO":
            if position < len(rest) and rest[position] == "SOFT":
                position += 1
            position += 4
        elif keyword in COMPONENT_ARGUMENTS:
            position += COMPONENT_ARGUMENTS[keyword]
        elif keyword == "PROPERTY":
            while position < len(rest) and rest[position] != "+":
                position += 1
        else:
            raise InputError(f"{where}: unknown keyword {keyword} in component {name}")
        if position > len(rest):
            raise InputError(f"{where}: component {name} ends early")
    if status is None:
        raise InputError(f"{where}: component {name} has no placement status")
    return name, Component(master, status, x, y, orientation)


def parse_pin(statement, where):
    fields = statement.split()
    if len(fields) < 2 or fields[0] != "-":
        raise InputError(f"{where}: cannot parse pin '{statement[:80]}'")
    return fields[1], tuple(tokens_of(" ".join(fields[2:])))


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"no DEF file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    data = {"components": {}, "pins": {}, "header": {}}
    section = None
    expected = {}
    statement = []
    start = 0
    finished = False
    try:
        with opener(path, "rt") as handle:
            for number, raw in enumerate(handle, 1):
                line = raw.strip()
                if not line or line.startswith("#"):
                    continue
                if finished:
                    raise InputError(f"{path}:{number}: text after END DESIGN")

                # Sections read in full
                if section in ("COMPONENTS", "PINS"):
                    if not statement and line == f"END {section}":
                        section = None
                        continue
                    if not statement:
                        start = number
                    statement.append(line)
                    if not line.endswith(";"):
                        continue
                    text = " ".join(statement)[:-1].strip()
                    statement = []
                    where = f"{path}:{start}"
                    if section == "COMPONENTS":
                        name, component = parse_component(text, where)
                        target = data["components"]
                    else:
                        name, component = parse_pin(text, where)
                        target = data["pins"]
                    if name in target:
                        raise InputError(f"{where}: {name} is defined twice")
                    target[name] = component
                    continue

                # Sections skipped
                if section is not None:
                    if line.startswith("END") and line.split()[:2] == ["END", section]:
                        section = None
                    continue

                # Header statements
                if not statement:
                    start = number
                statement.append(line)
                first = statement[0].split()[0]
                if first == "END" and statement[0].split()[1:] == ["DESIGN"]:
                    finished = True
                    statement = []
                    continue
                words = statement[0].split()
                if first in ("COMPONENTS", "PINS") or first in SKIPPED_SECTIONS:
                    if len(words) >= 3 and words[1].isdigit() and words[2] == ";":
                        expected[first] = int(words[1])
                    elif first != "PROPERTYDEFINITIONS" and first != "BEGINEXT":
                        raise InputError(f"{path}:{number}: cannot parse section start '{line}'")
                    section = first
                    statement = []
                    continue
                if first not in HEADER_STATEMENTS:
                    raise InputError(f"{path}:{start}: cannot parse '{statement[0][:80]}'")
                if not line.endswith(";"):
                    continue
                text = " ".join(statement)[:-1].strip()
                statement = []
                if first in ("DESIGN", "UNITS", "DIEAREA"):
                    data["header"][first] = tuple(tokens_of(text)[1:])
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    if not finished:
        raise InputError(f"{path} ends before END DESIGN")
    if section is not None or statement:
        raise InputError(f"{path}: section {section or 'statement'} is not closed")
    if "COMPONENTS" not in expected:
        raise InputError(f"{path} has no COMPONENTS section")
    for kind in ("COMPONENTS", "PINS"):
        if kind in expected and expected[kind] != len(data[kind.lower()]):
            raise InputError(f"{path}: {kind} announces {expected[kind]} entries, "
                             f"{len(data[kind.lower()])} read")
    return data


# ------------------------------------------------------------------------------
# DEF comparison
# ------------------------------------------------------------------------------

def compare_def(before, after, report, reasons):
    old, new = before["components"], after["components"]
    differences = collections.OrderedDict((kind, []) for kind in (
        "added", "removed", "master changed", "status changed", "moved", "orientation changed",
        "pins added", "pins removed", "pins changed", "header changed"))

    for name in sorted(set(new) - set(old)):
        differences["added"].append(f"{name} {new[name].master}")
    for name in sorted(set(old) - set(new)):
        differences["removed"].append(f"{name} {old[name].master}")
    for name in sorted(set(old) & set(new)):
        first, second = old[name], new[name]
        if first.master != second.master:
            differences["master changed"].append(f"{name} {first.master} -> {second.master}")
        if first.status != second.status:
            differences["status changed"].append(f"{name} {first.status} -> {second.status}")
        if (first.x, first.y) != (second.x, second.y):
            differences["moved"].append(f"{name} ({first.x} {first.y}) -> ({second.x} {second.y})")
        if first.orientation != second.orientation:
            differences["orientation changed"].append(f"{name} {first.orientation} -> {second.orientation}")

    old_pins, new_pins = before["pins"], after["pins"]
    differences["pins added"] = sorted(set(new_pins) - set(old_pins))
    differences["pins removed"] = sorted(set(old_pins) - set(new_pins))
    differences["pins changed"] = [name for name in sorted(set(old_pins) & set(new_pins))
                                   if old_pins[name] != new_pins[name]]
    for key in ("DESIGN", "UNITS", "DIEAREA"):
        if before["header"].get(key) != after["header"].get(key):
            differences["header changed"].append(key)

    report.append("")
    report.append(f"DEF components: {len(old)} before, {len(new)} after. "
                  f"DEF pins: {len(old_pins)} before, {len(new_pins)} after.")
    found = False
    for kind, items in differences.items():
        if items:
            found = True
            report.append(f"  {kind}: {len(items)}, first: {'; '.join(items[:SHOWN])}")
            reasons.append(f"DEF {kind}")
    report.append("  DEF verdict: " + ("FAIL" if found else
                  "every component has the same master, status, location and orientation"))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Check that only routing layers from V1 up differ between two GDS files "
                    "and that no instance changed in the DEF.")
    parser.add_argument("--before-gds", required=True)
    parser.add_argument("--after-gds", required=True)
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--layermap", required=True, help="the kit's asap7_TechLib.layermap")
    parser.add_argument("--lyt", help="KLayout technology whose LEF/DEF layer map wrote the GDS")
    parser.add_argument("--top", help="top cell name (default: the single top cell)")
    parser.add_argument("--report", help="also write the report to this file")
    args = parser.parse_args()

    report = []
    reasons = []
    status = 0
    try:
        names = layer_names(args)
        allowed = sorted({name for name, _, _ in names.values() if may_change(name)}, key=stack_order)
        above = [name for name in allowed if base_name(name).upper() in ABOVE_STACK]
        report.append(f"Layer map       {args.layermap}")
        if args.lyt:
            report.append(f"Technology      {args.lyt} (for numbers that the layer map leaves unnamed)")
        report.append(f"Before          {args.before_gds}, {args.before_def}")
        report.append(f"After           {args.after_gds}, {args.after_def}")
        report.append(f"May differ      {' '.join(allowed)}, every datatype"
                      + ("" if above else "; the map names no layer above V9"))
        report.append("Must be equal   every other layer, every cell definition, every placed instance")
        before_def = read_def(args.before_def)
        after_def = read_def(args.after_def)
        instances = compare_gds(args, names, report, reasons)
        compare_def(before_def, after_def, report, reasons)

        # Each placed component is one instance in the GDS merged from its DEF
        for side, count, data in (("before", instances[0], before_def), ("after", instances[1], after_def)):
            placed = sum(1 for component in data["components"].values() if component.status != "UNPLACED")
            if placed != count:
                report.append(f"  {side}: {placed} placed DEF components but {count} GDS instances")
                reasons.append(f"GDS and DEF {side} do not match")
    except InputError as error:
        reasons = [f"unreadable input: {error}"]
        status = 2
    except MemoryError:
        reasons = ["unreadable input: out of memory"]
        status = 2
    except Exception as error:
        traceback.print_exc()
        reasons = [f"check could not run: {type(error).__name__}: {error}"]
        status = 2

    if reasons:
        status = status or 1
        report.append("")
        report.append("BASE LAYERS FAIL: " + "; ".join(reasons))
    else:
        report.append("")
        report.append("BASE LAYERS PASS")
    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# unit_picture.py    routed layout with cells coloured by unit
# ==============================================================================

import argparse
import collections
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# Unit, legend label, colour. The pipeline runs from cool to warm colours.
UNITS = [
    ("ingress",   "ingress",           0x1f4e9c),
    ("mapper",    "mapper",            0x3fa7d6),
    ("hermitian", "Hermitian builder", 0x2ca02c),
    ("pass1",     "IFFT pass 1",       0xe6b800),
    ("pass2",     "IFFT pass 2",       0xf07818),
    ("output",    "output",            0xd62728),
    ("regs",      "register block",    0x8e5fb0),
    ("test",      "test control",      0xe377c2),
    ("clock",     "clock tree",        0x6e6e6e),
    ("spare",     "spare cells",       0x000000),
    ("none",      "unassigned",        0x4b0082),
]
COLOURS = {unit: colour for unit, _, colour in UNITS}
LABELS = {unit: label for unit, label, _ in UNITS}

MACRO_FILL = 0xdcdcdc
MACRO_FRAME = 0x505050
TEXT_COLOUR = 0x202020

# Cell names are matched in order, without the DEF's escapes. Synthesis keeps
# the hierarchy in register names only. The Hermitian builder has no module of
# its own: it is the PAIR banks with their pin registers, the mapper's PAIR
# write control and the read side of pass 1 up to the packed points. The pin
# registers of the other banks go to the unit on their side of the macro.
NAME_RULES = [
    ("spare",     r"spare_c\d+_"),
    ("hermitian", r"g_pair\[\d+\]\."),
    ("hermitian", r"u_front\.u_mapper\.write_(valid|addr|b)\b"),
    ("hermitian", r"u_ifft\.u_pass1\.(start_pipe|frame_hold|read_|pair_rd_|fetch_|g_bus\.pair_word|lane_word|point_)"),
    ("regs",      r"g_tt\[\d+\]\.u_bank\.wr_"),
    ("mapper",    r"g_tt\[\d+\]\.u_bank\.rd_"),
    ("pass1",     r"g_mid\[\d+\]\.u_bank\.wr_"),
    ("pass2",     r"g_mid\[\d+\]\.u_bank\.rd_"),
    ("pass2",     r"g_out\[\d+\]\.u_bank\.wr_"),
    ("output",    r"g_out\[\d+\]\.u_bank\.rd_"),
    ("ingress",   r"u_front\.u_ingress\."),
    ("mapper",    r"u_front\."),
    ("pass1",     r"u_ifft\.u_pass1\."),
    ("pass2",     r"u_ifft\.u_pass2\."),
    ("output",    r"u_output\."),
    ("regs",      r"u_regs\."),
    ("test",      r"u_clock_ctrl\."),
    ("test",      r"scan_lockup_\d+$"),
    ("clock",     r"(clkbuf_|macro_clock_leaf|\w+_trunk\d)"),
]
NAME_RULES = [(unit, re.compile(pattern)) for unit, pattern in NAME_RULES]

# Fill, decap, tap and end cells are not drawn
SKIPPED_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Scan pins vote for test control, whatever unit the flop is in
SCAN_PINS = {"SI", "SE"}


# ------------------------------------------------------------------------------
# LEF and DEF reading
# ------------------------------------------------------------------------------

def read_lefs(paths):
    sizes = {}
    directions = {}
    classes = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif master is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    classes[master] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    directions[master].setdefault(pin, words[1])
                elif words[0] == "USE" and pin is not None and words[1] == "CLOCK":
                    directions[master][pin] = "CLOCK"
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return sizes, directions, classes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"cells": {}, "pins": [], "nets": []}
    section = None
    component = None
    net = None
    pin = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue

            # Sections
            if words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                design["die"] = numbers
                continue
            if words[0] == "DESIGN":
                design["name"] = words[1]
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            # Placed cells
            if section == "COMPONENTS":
                if words[0] == "-":
                    component = (unescape(words[1]), words[2])
                if "PLACED" in words or "FIXED" in words:
                    at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                    x, y = float(words[at + 2]), float(words[at + 3])
                    design["cells"][component[0]] = (component[1], x, y, words[at + 5])

            # Port positions
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": unescape(words[1]), "special": "SPECIAL" in words}
                    design["pins"].append(pin)
                elif words[0] == "+" and len(words) > 1 and words[1] == "LAYER" and "rect" not in pin:
                    pin["rect"] = [float(words[i]) for i in (4, 5, 8, 9)]
                elif "PLACED" in words or "FIXED" in words:
                    at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                    pin.setdefault("at", (float(words[at + 2]), float(words[at + 3])))

            # Net connections, which end at the first option or semicolon
            elif section == "NETS":
                if words[0] == "-":
                    net = {"name": unescape(words[1]), "pins": [], "clock": False, "open": True}
                    design["nets"].append(net)
                    line = line.split("-", 1)[1].split(None, 1)[1] if len(words) > 2 else ""
                if net is None:
                    continue
                if net["open"]:
                    head = re.split(r"(?:^|\s)[+;]", line, maxsplit=1)
                    for instance, pin_name in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                        net["pins"].append((unescape(instance), pin_name))
                    if len(head) > 1:
                        net["open"] = False
                if "USE" in words and "CLOCK" in words:
                    net["clock"] = True
    return design


# ------------------------------------------------------------------------------
# Unit assignment
# ------------------------------------------------------------------------------

def assign_units(design, directions, classes):
    cells = {name: master for name, (master, _, _, _) in design["cells"].items()
             if not SKIPPED_MASTERS.match(master) and classes.get(master) != "BLOCK"}
    unit = {}
    rule = {}

    # Rule 1: instance name
    for name in cells:
        for candidate, pattern in NAME_RULES:
            if pattern.match(name):
                unit[name] = candidate
                rule[name] = "name"
                break

    # Signal graph without clock nets. A macro is no voter, and an SI or SE pin
    # votes for test control.
    sinks = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for net in design["nets"]:
        if net["clock"]:
            continue
        outputs = []
        inputs = []
        for instance, pin in net["pins"]:
            if instance == "PIN" or instance not in cells:
                continue
            direction = directions.get(cells[instance], {}).get(pin)
            if direction == "OUTPUT":
                outputs.append(instance)
            elif direction == "INPUT":
                inputs.append((instance, pin in SCAN_PINS))
        for driver in outputs:
            for sink, scan in inputs:
                sinks[driver].append("test" if scan else sink)
                drivers[sink].append(driver)

    def vote(neighbours):
        votes = collections.Counter()
        for neighbour in neighbours:
            label = neighbour if neighbour == "test" else unit.get(neighbour)
            if label is not None and label not in ("clock", "spare"):
                votes[label] += 1
        if not votes:
            return None
        order = [name for name, _, _ in UNITS]
        return max(votes, key=lambda label: (votes[label], -order.index(label)))

    # Rule 2: majority of the assigned cells that the output drives, in rounds
    # until no cell is added, so each logic cone joins the nearest registers it
    # feeds. Rule 3 does the same from the cells that drive the inputs, for
    # cones that end only at ports or macros.
    for name_of_rule, graph in (("sinks", sinks), ("drivers", drivers)):
        while True:
            found = {}
            for name in cells:
                if name in unit:
                    continue
                label = vote(graph[name])
                if label is not None:
                    found[name] = label
            if not found:
                break
            for name, label in found.items():
                unit[name] = label
                rule[name] = name_of_rule

    for name in cells:
        if name not in unit:
            unit[name] = "none"
            rule[name] = "none"
    return cells, unit, rule


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def report(cells, unit, rule, sizes):
    total = len(cells)
    area = {name: sizes[master][0] * sizes[master][1] for name, master in cells.items()}
    total_area = sum(area.values())

    print("%-20s %8s %7s" % ("rule", "cells", "share"))
    for name_of_rule in ("name", "sinks", "drivers", "none"):
        count = sum(1 for name in cells if rule[name] == name_of_rule)
        print("%-20s %8d %6.1f%%" % (name_of_rule, count, 100.0 * count / total))

    print()
    print("%-20s %8s %7s %10s %7s %8s %7s" % ("unit", "cells", "share", "area um2", "share", "SLVT", "of unit"))
    shares = {}
    slvt = {name for name, master in cells.items() if master.endswith("_ASAP7_75t_SL")}
    for label, text, _ in UNITS:
        count = sum(1 for name in cells if unit[name] == label)
        unit_area = sum(area[name] for name in cells if unit[name] == label)
        unit_slvt = sum(1 for name in slvt if unit[name] == label)
        shares[label] = unit_area / total_area
        print("%-20s %8d %6.1f%% %10.1f %6.1f%% %8d %6.1f%%" % (text, count, 100.0 * count / total,
                                                   unit_area, 100.0 * unit_area / total_area,
                                                   unit_slvt, 100.0 * unit_slvt / count if count else 0.0))
    print("%-20s %8d %7s %10.1f %7s %8d %6.1f%%" % ("total", total, "", total_area, "", len(slvt),
                                                   100.0 * len(slvt) / total))

    # Repair and port buffers by the rule that placed them
    print()
    print("%-20s %8s %8s %8s" % ("buffers", "cells", "sinks", "drivers"))
    for prefix in ("hold", "rebuffer", "load_slew", "input", "output"):
        names = [name for name in cells if re.match(prefix + r"\d+$", name)]
        print("%-20s %8d %8d %8d" % (prefix, len(names),
                                     sum(1 for name in names if rule[name] == "sinks"),
                                     sum(1 for name in names if rule[name] == "drivers")))
    return shares


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

def bounding_box(master, x, y, orientation, sizes, scale):
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x * scale, y * scale, x * scale + width, y * scale + height)


def port_stem(name):
    words = re.sub(r"\[\d+\]$", "", name).split("_")
    return "_".join(words[:2]) if len(words[0]) == 1 else words[0]


def draw(design, cells, unit, sizes, classes, shares, png, width):
    scale = 1.0 / design["dbu"]
    die = db.DBox(*[value * scale for value in design["die"]])

    # Frame and scale. Texts are drawn in a fixed font, so their spacing is
    # set in pixels.
    margin = die.width() * 0.05
    pixel = (die.width() + 2 * margin) / width
    line = 16 * pixel
    legend_top = die.bottom - 2.5 * line
    legend_bottom = legend_top - 8 * line
    extent = db.DBox(die.left - margin, legend_bottom - line, die.right + margin, die.top + 2 * line)
    height = int(round(extent.height() / pixel))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {label: layout.layer(index + 1, 0) for index, (label, _, _) in enumerate(UNITS)}
    die_layer = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    pin_layer = layout.layer(102, 0)
    text_layer = layout.layer(103, 0)
    paper_cover = layout.layer(104, 0)
    macro_cover = layout.layer(105, 0)

    # The viewer marks the origin of every text with a dot, which a patch in
    # the colour underneath hides. Each anchor therefore sits just outside its
    # text.
    def label(string, anchor, halign, valign, cover):
        text = db.DText(string, db.DTrans(anchor - db.DPoint(0, 0)))
        text.halign = halign
        text.valign = valign
        top.shapes(text_layer).insert(text)
        top.shapes(cover).insert(db.DBox(anchor, anchor).enlarged(0.6 * pixel, 0.6 * pixel))

    top.shapes(die_layer).insert(die)

    # Standard cells
    for name, master in cells.items():
        _, x, y, orientation = design["cells"][name]
        top.shapes(layers[unit[name]]).insert(bounding_box(master, x, y, orientation, sizes, scale))

    # Macros, labelled by bank
    for name, (master, x, y, orientation) in design["cells"].items():
        if classes.get(master) != "BLOCK":
            continue
        box = bounding_box(master, x, y, orientation, sizes, scale)
        top.shapes(macro_layer).insert(box)
        bank = re.match(r"g_(\w+)\[(\d+)\]", name)
        string = bank.group(1).upper() + bank.group(2) if bank else name
        anchor = db.DPoint(box.center().x, box.center().y - 0.5 * line)
        label(string, anchor, db.HAlign.HAlignCenter, db.VAlign.VAlignBottom, macro_cover)

    # Ports, grouped along each side wherever pins lie within 10 um, with the
    # stems of their names as the label
    sides = collections.defaultdict(list)
    for pin in design["pins"]:
        if pin["special"] or "at" not in pin or "rect" not in pin:
            continue
        x, y = pin["at"]
        left, bottom, right, upper = pin["rect"]
        box = db.DBox((x + left) * scale, (y + bottom) * scale, (x + right) * scale, (y + upper) * scale)
        top.shapes(pin_layer).insert(box.enlarged(0.15, 0.15))
        center = box.center()
        if center.y >= die.top - 1.0:
            sides["north"].append((center.x, pin["name"]))
        elif center.y <= die.bottom + 1.0:
            sides["south"].append((center.x, pin["name"]))
        elif center.x <= die.left + 1.0:
            sides["west"].append((center.y, pin["name"]))
        else:
            sides["east"].append((center.y, pin["name"]))

    for side, pins in sides.items():
        pins.sort()
        groups = [[pins[0]]]
        for position, name in pins[1:]:
            if position - groups[-1][-1][0] > 10.0:
                groups.append([])
            groups[-1].append((position, name))
        for group in groups:
            middle = (group[0][0] + group[-1][0]) / 2
            stems = collections.Counter(port_stem(name) for _, name in group)
            names = sorted(stems, key=lambda stem: (-stems[stem], stem))
            gap = 0.5 * line
            if side == "north":
                label(", ".join(names), db.DPoint(middle, die.top + gap),
                      db.HAlign.HAlignCenter, db.VAlign.VAlignBottom, paper_cover)
            elif side == "south":
                label(", ".join(names), db.DPoint(middle, die.bottom - gap),
                      db.HAlign.HAlignCenter, db.VAlign.VAlignTop, paper_cover)
            elif side == "west":
                label("\n".join(names), db.DPoint(die.left - gap, middle),
                      db.HAlign.HAlignRight, db.VAlign.VAlignCenter, paper_cover)
            else:
                label("\n".join(names), db.DPoint(die.right + gap, middle),
                      db.HAlign.HAlignLeft, db.VAlign.VAlignCenter, paper_cover)

    # Legend in three rows below the die
    entries = [unit_name for unit_name, _, _ in UNITS if unit_name != "none" or shares["none"] > 0]
    entries.append("macro")
    columns = (len(entries) + 2) // 3
    pitch = die.width() / columns
    swatch = line
    for index, entry in enumerate(entries):
        left = die.left + (index % columns) * pitch
        bottom = legend_top - (index // columns + 1) * 2 * line
        box = db.DBox(left, bottom, left + swatch, bottom + swatch)
        if entry == "macro":
            top.shapes(macro_layer).insert(box)
            caption = "register file macro"
        else:
            top.shapes(layers[entry]).insert(box)
            caption = "%s (%.0f%%)" % (LABELS[entry], 100.0 * shares[entry])
        label(caption, db.DPoint(box.right + 0.5 * line, box.center().y),
              db.HAlign.HAlignLeft, db.VAlign.VAlignCenter, paper_cover)
    label("Shares are of standard-cell area. Fill, decap and tap cells are not drawn.",
          db.DPoint(die.left - 2 * pixel, legend_bottom + 0.5 * line),
          db.HAlign.HAlignLeft, db.VAlign.VAlignCenter, paper_cover)

    # View and image
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", "1")
    view.set_config("default-font-size", "1")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [(die_layer, 0xffffff, 0x000000, 1)]
    styles += [(layers[unit_name], COLOURS[unit_name], COLOURS[unit_name], 1) for unit_name, _, _ in UNITS]
    styles += [(macro_layer, MACRO_FILL, MACRO_FRAME, 2), (pin_layer, TEXT_COLOUR, TEXT_COLOUR, 1),
               (text_layer, TEXT_COLOUR, TEXT_COLOUR, 1), (paper_cover, 0xffffff, 0xffffff, 0),
               (macro_cover, MACRO_FILL, MACRO_FILL, 0)]
    for layer, fill, frame, line_width in styles:
        properties = lay.LayerProperties()
        info = layout.get_info(layer)
        properties.source = "%d/%d" % (info.layer, info.datatype)
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)

    view.save_image_with_options(png, width, height, 0, 0, 0, extent, False)
    add_png_text(png, "Description", "Generated by scripts/unit_picture.py from the routed DEF of %s" % design["name"])


def add_png_text(png, keyword, text):
    with open(png, "rb") as image:
        data = image.read()
    body = keyword.encode("latin-1") + b"\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))

    # Signature and header chunk
    header_end = 8 + 25
    with open(png, "wb") as image:
        image.write(data[:header_end] + chunk + data[header_end:])


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Draw a routed DEF with its standard cells coloured by unit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, once a file")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1280)
    args = parser.parse_args()

    sizes, directions, classes = read_lefs(args.lef)
    design = read_def(args.def_file)
    if not design["nets"]:
        sys.exit("no nets in %s" % args.def_file)
    missing = sorted({master for master, _, _, _ in design["cells"].values() if master not in sizes})
    if missing:
        sys.exit("no LEF for %s" % ", ".join(missing))

    cells, unit, rule = assign_units(design, directions, classes)
    shares = report(cells, unit, rule, sizes)
    draw(design, cells, unit, sizes, classes, shares, args.png, args.width)


if __name__ == "__main__":
    main()

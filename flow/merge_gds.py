#!/usr/bin/env python3
# ==============================================================================
# merge_gds.py    routed DEF and cell layouts into one GDS
# ==============================================================================

import argparse
import collections
import fnmatch
import re
import sys

import klayout.db as db


def macro_instances(def_file, patterns):
    """Instance name to master for every component of an empty macro."""
    instances = {}
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                fields = line.split()
                if len(fields) > 2 and fields[0] == "-" and any(fnmatch.fnmatch(fields[2], p) for p in patterns):
                    instances[fields[1]] = fields[2]
    return instances


def dangling_pins(def_file, instances):
    """Pins of the given instances that sit alone on a net, by instance."""
    dangling = collections.defaultdict(set)
    term = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    inside = False
    head = ""
    in_head = True
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if in_head:
                head += line.split("+", 1)[0]
                in_head = "+" not in line
            if not line.rstrip().endswith(";"):
                continue
            terms = term.findall(head)
            head = ""
            in_head = True
            if len(terms) == 1 and terms[0][0] in instances:
                dangling[terms[0][0]].add(terms[0][1])
    return dangling


def drop_pins(layout, cell, names):
    """Remove the named pins' labels and the pin shapes under them."""
    removed = 0
    for label_layer in layout.layer_indexes():
        for text in list(cell.shapes(label_layer).each(db.Shapes.STexts)):
            if text.text_string not in names:
                continue
            point = text.text_pos
            number = layout.get_info(label_layer).layer
            for layer in layout.layer_indexes():
                if layer == label_layer or layout.get_info(layer).layer != number:
                    continue
                for shape in list(cell.shapes(layer).each(db.Shapes.SBoxes | db.Shapes.SPolygons)):
                    if shape.polygon.inside(point):
                        cell.shapes(layer).erase(shape)
                        removed += 1
            cell.shapes(label_layer).erase(text)
    return removed


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the cells' GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", action="append", default=[], metavar="PATTERN")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The LEF files are named in full here. The technology's own paths count
    # from the DEF's folder, and a missing LEF drops the signal vias with only a
    # warning.
    config.lef_files = args.lef
    config.read_lef_with_def = False
    # Cells are placed by name and filled from their GDS below.
    config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"merge_gds: no cell {args.top} in {args.def_file}")
        return 1

    drawn = set()
    for gds in args.gds:
        library = db.Layout()
        library.read(gds)
        drawn.update(cell.name for cell in library.each_cell())
        layout.read(gds)

    spare = [layout.cell(index) for index in layout.each_top_cell()]
    for cell in spare:
        if cell.name != args.top:
            cell.prune_cell()

    masters = set()
    for lef in args.lef:
        with open(lef) as handle:
            masters.update(line.split()[1] for line in handle if line.startswith("MACRO "))
    used = {layout.cell(index).name for index in top.each_child_cell()}
    undrawn = sorted((used & masters) - drawn)
    allowed = [name for name in undrawn if any(fnmatch.fnmatch(name, p) for p in args.allow_empty)]
    missing = sorted(set(undrawn) - set(allowed))
    if missing:
        print(f"merge_gds: no layout for {', '.join(missing)}")
        return 1

    # An empty macro keeps the outline and pins of its LEF, so that the checks
    # see where the block's wires land. A pin that no instance connects is left
    # out, because alone it is narrower than the minimum M4 width (44 nm), and
    # the macro's own layout brings it at the module top.
    instances = macro_instances(args.def_file, allowed)
    dangling = dangling_pins(args.def_file, instances)
    for name in allowed:
        placed = [dangling[inst] for inst, master in instances.items() if master == name]
        unused = set.intersection(*placed) if placed else set()
        partly = set().union(*placed) - unused
        removed = drop_pins(layout, layout.cell(name), unused)
        print(f"merge_gds: {name} has no layout and keeps its outline and pins, "
              f"less {len(unused)} unconnected pins ({removed} shapes)")
        if partly:
            print(f"merge_gds: {name} keeps {len(partly)} pins that only some instances leave unconnected: "
                  f"{', '.join(sorted(partly))}")

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out} with {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())

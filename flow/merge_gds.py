#!/usr/bin/env python3
# ==============================================================================
# merge_gds.py    routed DEF and cell layouts into one GDS
# ==============================================================================

import argparse
import fnmatch
import sys

import klayout.db as db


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
    # Placement blockages are no mask layer, and the kit's layer map has no
    # number for them.
    config.produce_placement_blockages = False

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

    # An empty macro keeps only the outline of its LEF, as the kit's own merge
    # leaves it, and the module top merges the macro's layout into that cell.
    # Drawing the abstract's pins and stripes as metal would put the kit's
    # 128x64 pins 24 nm from its own supply stripes (under the 40 nm M4
    # spacing) and leave lone 24 nm pins on the unconnected outputs.
    outline = layout.find_layer(235, 0)
    for name in allowed:
        cell = layout.cell(name)
        cleared = 0
        for layer in layout.layer_indexes():
            if layer == outline:
                continue
            cleared += cell.shapes(layer).size()
            cell.shapes(layer).clear()
        print(f"merge_gds: {name} has no layout and keeps its outline only ({cleared} abstract shapes left out)")

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out} with {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())

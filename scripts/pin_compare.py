#!/usr/bin/env python3
# ==============================================================================
# pin_compare.py    outline and pins of two abstracts, compared
# ==============================================================================
# The 1.25 GHz grade dmttx4_1250 takes the place of dmttx4 in the module, so
# its outline and its pins (names, directions, layers and shapes) must equal
# those of dmttx4. This script reads each side from a LEF abstract, a DEF
# (die area and PINS section) or a pin table that it wrote itself, and fails
# on any difference. With --write it writes the pin table of one input: the
# committed table flow/dmttx4_pins.tsv is the abstract of dmttx4 at release
# 2.0, written by
#
#   scripts/pin_compare.py --write flow/dmttx4_pins.tsv build/flow/points4/views/dmttx.lef \
#       --what "the abstract of dmttx4 at release 2.0 (commit 1012ed1)"
#
# and the grade's floorplan places its pins from that table.
#
#   scripts/pin_compare.py A B          exit 0 when equal, 1 on a difference,
#                                       2 when a side can't be read
#
# The compact build dmttx4_c has another outline, so its pins can't stand
# where dmttx4's do. With --order the outlines may differ, and the script
# compares, for every pin, its direction, the edge that its shapes touch,
# the layers of its shapes and its place in the order of the pins along that
# edge (west to east on the north and south edges, south to north on the
# west and east ones):
#
#   scripts/pin_compare.py --order flow/dmttx4_pins.tsv build/flow/points4_c/views/dmttx.lef

import argparse
import re
import sys
from pathlib import Path


class CannotRead(Exception):
    pass


def um(value):
    """A coordinate rounded to the database unit of 1 nm."""
    return round(float(value), 3)


def read_lef(text, source):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise CannotRead(f"{source}: no SIZE in the MACRO")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if re.search(r"USE\s+(POWER|GROUND)\s*;", body):
            continue
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        if not direction:
            raise CannotRead(f"{source}: pin {name} has no DIRECTION")
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    raise CannotRead(f"{source}: pin {name} has a RECT before any LAYER")
                x1, y1, x2, y2 = (um(v) for v in words[1:5])
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words[0] in ("POLYGON", "VIA"):
                raise CannotRead(f"{source}: pin {name} has a {words[0]}, which this script does not read")
        if not shapes:
            raise CannotRead(f"{source}: pin {name} has no shape")
        pins[name] = (direction.group(1), tuple(sorted(shapes)))
    if not pins:
        raise CannotRead(f"{source}: no signal pin")
    return (um(size.group(1)), um(size.group(2))), pins


# DEF orientations as maps of a shape's offset (x, y) from the pin's place
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(text, source):
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not (units and die and section):
        raise CannotRead(f"{source}: no UNITS, rectangular DIEAREA or PINS section")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(v) for v in die.groups())
    pins = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise CannotRead(f"{source}: unread statement in PINS: {' '.join(words[:6])}")
        name = words[1]
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        if "+ PORT" in statement and statement.count("+ PORT") > 1:
            raise CannotRead(f"{source}: pin {name} has several ports, which this script does not read")
        layers = re.findall(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not (direction and layers and placed):
            raise CannotRead(f"{source}: pin {name} lacks a direction, a layer shape or a place")
        px, py, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
        if orient not in ORIENT:
            raise CannotRead(f"{source}: pin {name} has orientation {orient}")
        shapes = []
        for layer, *corners in layers:
            ax, ay, bx, by = (int(v) for v in corners)
            (ax, ay), (bx, by) = ORIENT[orient](ax, ay), ORIENT[orient](bx, by)
            xs = sorted((px + ax - x0, px + bx - x0))
            ys = sorted((py + ay - y0, py + by - y0))
            shapes.append((layer, um(xs[0] / dbu), um(ys[0] / dbu), um(xs[1] / dbu), um(ys[1] / dbu)))
        pins[name] = (direction.group(1), tuple(sorted(shapes)))
    if not pins:
        raise CannotRead(f"{source}: no signal pin")
    return (um((x1 - x0) / dbu), um((y1 - y0) / dbu)), pins


def read_table(text, source):
    size = None
    pins = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split("\t")
        if words[0] == "size" and len(words) == 3:
            size = (um(words[1]), um(words[2]))
        elif words[0] == "pin" and len(words) == 8:
            name, direction, layer = words[1:4]
            shape = (layer, *(um(v) for v in words[4:8]))
            old = pins.get(name, (direction, ()))
            if old[0] != direction:
                raise CannotRead(f"{source}:{number}: pin {name} with two directions")
            pins[name] = (direction, tuple(sorted(old[1] + (shape,))))
        else:
            raise CannotRead(f"{source}:{number}: unread line")
    if size is None or not pins:
        raise CannotRead(f"{source}: no size row or no pin row")
    return size, pins


def read(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRead(f"{path}: no such file")
    text = path.read_text()
    if path.suffix == ".lef":
        return read_lef(text, path)
    if path.suffix == ".def":
        return read_def(text, path)
    if path.suffix == ".tsv":
        return read_table(text, path)
    raise CannotRead(f"{path}: neither .lef, .def nor .tsv")


def edges(size, pins, source):
    """{pin: (direction, edge, layers, place along the edge)} and {edge: [pins in order]}."""
    width, height = size
    found = {}
    for name, (direction, shapes) in pins.items():
        touched = set()
        for layer, x1, y1, x2, y2 in shapes:
            if y2 >= height - 0.001:
                touched.add("north")
            if y1 <= 0.001:
                touched.add("south")
            if x1 <= 0.001:
                touched.add("west")
            if x2 >= width - 0.001:
                touched.add("east")
        if len(touched) != 1:
            raise CannotRead(f"{source}: pin {name} touches {len(touched)} edges of the outline, not one")
        edge = touched.pop()
        along = [((x1 + x2) if edge in ("north", "south") else (y1 + y2)) / 2 for _, x1, y1, x2, y2 in shapes]
        found[name] = (direction, edge, tuple(sorted({shape[0] for shape in shapes})), min(along))
    order = {}
    for name, (_, edge, _, along) in sorted(found.items(), key=lambda item: item[1][3]):
        order.setdefault(edge, []).append(name)
    return found, order


def compare_order(inputs, size_a, pins_a, size_b, pins_b, limit):
    found_a, order_a = edges(size_a, pins_a, inputs[0])
    found_b, order_b = edges(size_b, pins_b, inputs[1])
    differences = []
    for name in sorted(set(found_a) | set(found_b)):
        if name not in found_b:
            differences.append(f"pin {name} only in {inputs[0]}")
        elif name not in found_a:
            differences.append(f"pin {name} only in {inputs[1]}")
        else:
            (dir_a, edge_a, layers_a, _), (dir_b, edge_b, layers_b, _) = found_a[name], found_b[name]
            if dir_a != dir_b:
                differences.append(f"pin {name}: direction {dir_a} against {dir_b}")
            if edge_a != edge_b:
                differences.append(f"pin {name}: {edge_a} edge against {edge_b}")
            if layers_a != layers_b:
                differences.append(f"pin {name}: layers {','.join(layers_a)} against {','.join(layers_b)}")
    for edge in sorted(set(order_a) | set(order_b)):
        names_a, names_b = order_a.get(edge, []), order_b.get(edge, [])
        if set(names_a) == set(names_b) and names_a != names_b:
            first = next(index for index, (a, b) in enumerate(zip(names_a, names_b)) if a != b)
            differences.append(f"{edge} edge: order differs from place {first + 1}: "
                               f"{names_a[first]} against {names_b[first]}")
    if differences:
        for line in differences[:limit]:
            print(f"  {line}")
        if len(differences) > limit:
            print(f"  ... {len(differences) - limit} more")
        print(f"PIN ORDER FAIL: {len(differences)} differences between {inputs[0]} and {inputs[1]}")
        return 1
    counts = ", ".join(f"{len(order_a[edge])} {edge}" for edge in sorted(order_a))
    print(f"PIN ORDER PASS: {inputs[0]} ({size_a[0]} x {size_a[1]} um) and {inputs[1]} "
          f"({size_b[0]} x {size_b[1]} um) have the same {len(found_a)} pins on the same edges, "
          f"in the same order and on the same layers ({counts})")
    return 0


def write_table(size, pins, out, source):
    lines = [f"# Outline and pins of {source}, in um from the lower left corner.",
             f"# Generated by scripts/pin_compare.py --write; do not edit.",
             f"size\t{size[0]:.3f}\t{size[1]:.3f}"]
    for name in sorted(pins):
        direction, shapes = pins[name]
        for layer, x1, y1, x2, y2 in shapes:
            lines.append(f"pin\t{name}\t{direction}\t{layer}\t{x1:.3f}\t{y1:.3f}\t{x2:.3f}\t{y2:.3f}")
    Path(out).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="compare the outline and pins of two abstracts")
    parser.add_argument("inputs", nargs="+", help="two LEF, DEF or pin table files; one with --write")
    parser.add_argument("--write", help="write the pin table of the one input here")
    parser.add_argument("--what", help="what the written table is of, for its header (default: the input's path)")
    parser.add_argument("--order", action="store_true",
                        help="compare edge, order along the edge, layer and direction of every pin, not the outline")
    parser.add_argument("--limit", type=int, default=20, help="differences listed at most")
    args = parser.parse_args()
    try:
        if args.write:
            if len(args.inputs) != 1:
                parser.error("--write takes one input")
            size, pins = read(args.inputs[0])
            write_table(size, pins, args.write, args.what or args.inputs[0])
            print(f"wrote {args.write}: outline {size[0]} x {size[1]} um, {len(pins)} pins")
            return 0
        if len(args.inputs) != 2:
            parser.error("give two inputs to compare")
        (size_a, pins_a), (size_b, pins_b) = (read(path) for path in args.inputs)
        if args.order:
            return compare_order(args.inputs, size_a, pins_a, size_b, pins_b, args.limit)
    except CannotRead as error:
        print(f"PIN {'ORDER' if args.order else 'COMPARE'} FAIL: can't read {error}")
        return 2
    differences = []
    if size_a != size_b:
        differences.append(f"outline {size_a[0]} x {size_a[1]} um against {size_b[0]} x {size_b[1]} um")
    for name in sorted(set(pins_a) | set(pins_b)):
        if name not in pins_b:
            differences.append(f"pin {name} only in {args.inputs[0]}")
        elif name not in pins_a:
            differences.append(f"pin {name} only in {args.inputs[1]}")
        elif pins_a[name] != pins_b[name]:
            differences.append(f"pin {name}: {pins_a[name]} against {pins_b[name]}")
    if differences:
        for line in differences[:args.limit]:
            print(f"  {line}")
        if len(differences) > args.limit:
            print(f"  ... {len(differences) - args.limit} more")
        print(f"PIN COMPARE FAIL: {len(differences)} differences between {args.inputs[0]} and {args.inputs[1]}")
        return 1
    print(f"PIN COMPARE PASS: {args.inputs[0]} and {args.inputs[1]} have the same outline "
          f"({size_a[0]} x {size_a[1]} um) and the same {len(pins_a)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# design_variant.py    design description of a derivative, from design.json
# ==============================================================================
# A derivative shares the block's sources, bench and cases; only its built
# size differs, which the package takes from the define DMTTX_POINTS (2 when
# it is not set). A metal-only change leaves the frozen sources as they are
# and applies its patches to a copy, which --source names: the RTL and the
# model are then taken from there, the change's bench runs are added, and
# runs that would take the bench past the simulator's twelve move to the
# configuration's extra runs. A run whose case depends on the built size,
# given by --sized, takes the size's case (mute4 for mute at four points).
# This script writes designs/NAME.json from
# design.json so that the descriptions cannot drift apart. With --check it
# writes nothing and fails if the committed file differs.
#
#   scripts/design_variant.py --name dmttx4 --points 4 --sized mute
#   scripts/design_variant.py --name dmttx4_mute --points 4 \
#       --source build/flow/points4/metal_eco/mute/source --add mute4 --move mixed_2
#   scripts/design_variant.py --name dmttx4 --points 4 --sized mute --check
#   scripts/design_variant.py --name dmttx4_1250 --points 4 --sized mute --period 0.8
#
# --period gives the core clock a grade's period and target, in ns; the bench
# then runs at that period, since the sign-off command passes the first
# clock's period to every run.

import argparse
import json
import sys
from pathlib import Path

RUNS = 12

parser = argparse.ArgumentParser(description="design description of a derivative or a change")
parser.add_argument("--name", required=True, help="names designs/NAME.json")
parser.add_argument("--points", required=True, type=int, choices=(2, 4), help="complex points a cycle")
parser.add_argument("--base", default="design.json", help="the block's design description")
parser.add_argument("--source", help="folder of a change's patched copy")
parser.add_argument("--add", action="append", default=[], help="bench run of the change, as +test=NAME")
parser.add_argument("--move", action="append", default=[], help="bench run that the change's configuration holds as an extra run")
parser.add_argument("--sized", action="append", default=[], help="bench run whose case is written for each size")
parser.add_argument("--period", type=float, help="core clock period and target of a grade, in ns")
parser.add_argument("--check", action="store_true", help="compare with the committed file instead of writing it")
args = parser.parse_args()


def stop(message):
    sys.exit(f"DESIGN VARIANT FAIL: {message}")


design = json.loads(Path(args.base).read_text())
if "defines" in design:
    stop(f"{args.base} already has defines; this script adds them and would overwrite them")
if (args.add or args.move) and not args.source:
    stop("--add and --move need --source")

if args.source:
    source = args.source.rstrip("/")
    design["files"] = [f"{source}/{path}" for path in design["files"]]
    design["model"] = f"{source}/{design['model']}"
    plusargs = design["bench"]["plusargs"]
    for run in args.move:
        if f"+test={run}" not in plusargs:
            stop(f"{args.base} has no bench run {run} to move")
        plusargs.remove(f"+test={run}")
    plusargs += [f"+test={run}" for run in args.add]
    if len(plusargs) > RUNS:
        stop(f"{len(plusargs)} bench runs, more than {RUNS}: give --move")
plusargs = design["bench"]["plusargs"]
for run in args.sized:
    if f"+test={run}" not in plusargs:
        stop(f"{args.base} has no bench run {run} to size")
    if args.points != 2:
        plusargs[plusargs.index(f"+test={run}")] = f"+test={run}{args.points}"
if args.points != 2:
    design["defines"] = {"DMTTX_POINTS": str(args.points)}
if args.period is not None:
    core = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(core) != 1 or design["clocks"][0] is not core[0]:
        stop(f"{args.base} does not give clk_core as its first clock")
    core[0]["period_ns"] = args.period
    core[0]["target_ns"] = args.period
text = json.dumps(design, indent=2) + "\n"

out = Path("designs") / f"{args.name}.json"
what = f"{args.base} with DMTTX_POINTS={args.points}" + (f" and clk_core at {args.period} ns" if args.period is not None else "") + (f" and the copy in {args.source}" if args.source else "")
if args.check:
    if not out.exists():
        stop(f"{out} is missing")
    if out.read_text() != text:
        stop(f"{out} differs from {what}; run {Path(sys.argv[0]).name} again")
    print(f"DESIGN VARIANT PASS: {out} is {what}")
else:
    out.parent.mkdir(exist_ok=True)
    out.write_text(text)
    print(f"wrote {out}")

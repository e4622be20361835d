#!/usr/bin/env python3
# ==============================================================================
# eco_design.py    design description of a changed build
# ==============================================================================
# A metal-only change leaves the frozen sources as they are and applies its
# patches to a copy under the change's build folder. This script writes
# designs/NAME.json from the base design description with the RTL and model
# taken from that copy, the change's bench runs added, and runs moved to the
# extra runs where the bench would hold more than the simulator's twelve.
# With --check it writes nothing and fails if the committed file differs.
#
#   scripts/eco_design.py --base design.json --name dmttx_mute \
#       --source build/flow/points2/metal_eco/mute/source --add mute --move mixed_2

import argparse
import json
import sys
from pathlib import Path

RUNS = 12

parser = argparse.ArgumentParser(description="design description of a changed build")
parser.add_argument("--base", required=True, help="design description of the build before the change")
parser.add_argument("--name", required=True, help="names designs/NAME.json")
parser.add_argument("--source", required=True, help="folder of the patched copy")
parser.add_argument("--add", action="append", default=[], help="bench run of the change, as +test=NAME")
parser.add_argument("--move", action="append", default=[], help="base run that the change's configuration holds as an extra run")
parser.add_argument("--check", action="store_true", help="compare with the committed file instead of writing it")
args = parser.parse_args()

design = json.loads(Path(args.base).read_text())
source = args.source.rstrip("/")
design["files"] = [f"{source}/{path}" for path in design["files"]]
design["model"] = f"{source}/{design['model']}"

plusargs = design["bench"]["plusargs"]
for run in args.move:
    if f"+test={run}" not in plusargs:
        sys.exit(f"ECO DESIGN FAIL: {args.base} has no bench run {run} to move")
    plusargs.remove(f"+test={run}")
plusargs += [f"+test={run}" for run in args.add]
if len(plusargs) > RUNS:
    sys.exit(f"ECO DESIGN FAIL: {len(plusargs)} bench runs, more than {RUNS}: give --move")
text = json.dumps(design, indent=2) + "\n"

out = Path("designs") / f"{args.name}.json"
if args.check:
    if not out.exists():
        sys.exit(f"ECO DESIGN FAIL: {out} is missing")
    if out.read_text() != text:
        sys.exit(f"ECO DESIGN FAIL: {out} differs from what {Path(sys.argv[0]).name} writes from {args.base}")
    print(f"ECO DESIGN PASS: {out} is {args.base} with the copy in {source}")
else:
    out.parent.mkdir(exist_ok=True)
    out.write_text(text)
    print(f"wrote {out}")

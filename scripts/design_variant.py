#!/usr/bin/env python3
# ==============================================================================
# design_variant.py    design description of a derivative, from design.json
# ==============================================================================
# A derivative shares the block's sources, bench and cases; only its built
# size differs, which the package takes from the define DMTTX_POINTS. This
# script writes designs/NAME.json as design.json with that define added, so
# that the two descriptions cannot drift apart. With --check it writes
# nothing and fails if the committed file differs from what it would write.
#
#   scripts/design_variant.py --name dmttx4 --points 4
#   scripts/design_variant.py --name dmttx4 --points 4 --check

import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--name", required=True, help="derivative's name, which names designs/NAME.json")
parser.add_argument("--points", required=True, type=int, choices=(2, 4), help="complex points a cycle")
parser.add_argument("--base", default="design.json", help="the block's design description")
parser.add_argument("--check", action="store_true", help="compare with the committed file instead of writing it")
args = parser.parse_args()

design = json.loads(Path(args.base).read_text())
if "defines" in design:
    sys.exit(f"{args.base} already has defines; this script adds them and would overwrite them")
design["defines"] = {"DMTTX_POINTS": str(args.points)}
text = json.dumps(design, indent=2) + "\n"

out = Path("designs") / f"{args.name}.json"
if args.check:
    if not out.exists():
        sys.exit(f"DESIGN VARIANT FAIL: {out} is missing")
    if out.read_text() != text:
        sys.exit(f"DESIGN VARIANT FAIL: {out} differs from {args.base} with DMTTX_POINTS={args.points}; run {Path(sys.argv[0]).name} again")
    print(f"DESIGN VARIANT PASS: {out} is {args.base} with DMTTX_POINTS={args.points}")
else:
    out.parent.mkdir(exist_ok=True)
    out.write_text(text)
    print(f"wrote {out}")

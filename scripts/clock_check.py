#!/usr/bin/env python3
# ==============================================================================
# clock_check.py    clock tree, stagger, Vt share and hold buffers
# ==============================================================================

import argparse
import os
import subprocess
import sys
from pathlib import Path

INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0
STAGGER_LIMIT_PS = 1000.0
SLVT_SHARE_LIMIT = 0.32
HOLD_AREA_LIMIT = 0.10
GROUP_COUNT = 4
CORNERS = ("ss", "ff")
CORE_CLOCK = "clk_core"
SCAN_CLOCK = "scan_clk"

HERE = Path(__file__).resolve().parent


class CannotRun(Exception):
    pass


def dump(mode, corner, args, out):
    output = out / f"arrivals_{mode}_{corner}.txt"
    output.unlink(missing_ok=True)
    env = dict(os.environ)
    env.update({
        "CHECK_DB": str(args.db),
        "CHECK_SDC": str(args.sdc_func if mode == "func" else args.sdc_shift),
        "CHECK_MODE": mode,
        "CHECK_CORNER": corner,
        "CHECK_OUTPUT": str(output),
        "CHECK_SPEF": args.spef.get(corner, ""),
        "CHECK_REPAIRS": str(args.repairs) if args.repairs else "",
    })
    tool = os.environ.get("OPENROAD_EXE", "openroad")
    log = out / f"arrivals_{mode}_{corner}.log"
    with open(log, "w") as handle:
        result = subprocess.run([tool, "-exit", str(HERE / "clock_arrivals.tcl")],
                                env=env, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=args.timeout)
    if result.returncode != 0 or not output.exists():
        raise CannotRun(f"{mode} {corner}: arrival dump failed, see {log}")
    return parse(output)


def parse(path):
    sinks, stats, clocks = [], {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "sink" and len(fields) == 12:
            clock, port, pin, kind, scan, gate, group = fields[1:8]
            late, early, x, y = map(float, fields[8:12])
            sinks.append(dict(clock=clock, port=port, pin=pin, kind=kind, scan=scan,
                              gate=gate, group=group, late=late, early=early, x=x, y=y))
        elif fields[0] == "stat" and len(fields) == 3:
            stats[fields[1]] = float(fields[2])
        elif fields[0] == "clock" and len(fields) == 3:
            clocks[fields[1]] = float(fields[2])
        else:
            raise CannotRun(f"{path}:{number}: line not understood: {line}")
    return sinks, stats, clocks


def circular_gap(a, b, circle):
    best = None
    for shift in (-circle, 0.0, circle):
        low, high = b[0] + shift, b[1] + shift
        if high < a[0]:
            gap = a[0] - high
        elif low > a[1]:
            gap = low - a[1]
        else:
            gap = 0.0
        best = gap if best is None else min(best, gap)
    return best


def check_tree(sinks, corner, lines):
    core = [s for s in sinks if s["clock"] == CORE_CLOCK]
    if not core:
        raise CannotRun(f"func {corner}: no sinks of {CORE_CLOCK}")
    latest = max(core, key=lambda s: s["late"])
    earliest = min(core, key=lambda s: s["late"])
    insertion = latest["late"]
    skew = latest["late"] - earliest["late"]
    macros = sum(1 for s in core if s["kind"] == "macro")
    lines.append(f"{corner}  {CORE_CLOCK} sinks {len(core)} ({macros} macro pins)")
    lines.append(f"{corner}  insertion {insertion:7.1f} ps at {latest['pin']}")
    lines.append(f"{corner}  earliest  {earliest['late']:7.1f} ps at {earliest['pin']}")
    lines.append(f"{corner}  skew      {skew:7.1f} ps")
    for clock in sorted({s["clock"] for s in sinks} - {CORE_CLOCK}):
        other = [s["late"] for s in sinks if s["clock"] == clock]
        lines.append(f"{corner}  {clock} sinks {len(other)}, {min(other):.1f} to {max(other):.1f} ps")
    results = [("insertion", corner, insertion, INSERTION_LIMIT_PS, insertion <= INSERTION_LIMIT_PS),
               ("skew", corner, skew, SKEW_LIMIT_PS, skew <= SKEW_LIMIT_PS)]
    return results


def check_stagger(sinks, clocks, corner, lines):
    if SCAN_CLOCK not in clocks:
        raise CannotRun(f"shift {corner}: no clock {SCAN_CLOCK}")
    period = clocks[SCAN_CLOCK]
    scan = [s for s in sinks if s["clock"] == SCAN_CLOCK and s["scan"] == "scan"]
    if not scan:
        raise CannotRun(f"shift {corner}: no scan flops behind {SCAN_CLOCK}")
    ungated = [s for s in scan if s["group"] == "-"]
    for sink in ungated[:10]:
        lines.append(f"{corner}  no group gate: {sink['pin']} (gate {sink['gate']})")
    windows = {}
    for group in range(GROUP_COUNT):
        members = [s for s in scan if s["group"] == str(group)]
        if not members:
            lines.append(f"{corner}  group {group} has no scan flops")
            continue
        low = min(s["early"] for s in members)
        high = max(s["late"] for s in members)
        windows[group] = (group * period + low, group * period + high)
        lines.append(f"{corner}  group {group}: {len(members)} flops, arrival {low:.1f} to {high:.1f} ps")
    circle = GROUP_COUNT * period
    separation = None
    for first in windows:
        for second in windows:
            if first < second:
                gap = circular_gap(windows[first], windows[second], circle)
                separation = gap if separation is None else min(separation, gap)
    if ungated or len(windows) < GROUP_COUNT or separation is None:
        separation = 0.0
    lines.append(f"{corner}  ungated scan flops {len(ungated)}, smallest separation {separation:.1f} ps")
    return [("stagger", corner, separation, STAGGER_LIMIT_PS, separation >= STAGGER_LIMIT_PS)]


def main():
    parser = argparse.ArgumentParser(description="Clock tree, shift stagger, SLVT share and hold buffers.")
    parser.add_argument("--db", type=Path, required=True)
    parser.add_argument("--sdc-func", type=Path, required=True)
    parser.add_argument("--sdc-shift", type=Path, required=True)
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--repairs", type=Path, help="list of buffers added by timing repair")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--slvt-goal", type=float, help="SLVT share goal of the built size, below the limit")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.spef = dict(item.split("=", 1) for item in args.spef)
    args.out.mkdir(parents=True, exist_ok=True)

    lines, results = [], []
    try:
        for path in (args.db, args.sdc_func, args.sdc_shift):
            if not path.is_file():
                raise CannotRun(f"missing input {path}")
        if args.repairs is None or not args.repairs.is_file():
            raise CannotRun("missing list of repair buffers")
        stats = None
        for corner in CORNERS:
            sinks, corner_stats, _ = dump("func", corner, args, args.out)
            results += check_tree(sinks, corner, lines)
            stats = stats or corner_stats
        for corner in CORNERS:
            sinks, _, clocks = dump("shift", corner, args, args.out)
            results += check_stagger(sinks, clocks, corner, lines)
        for key in ("cells", "slvt_cells", "cell_area_um2", "repair_buffer_area_um2"):
            if key not in stats:
                raise CannotRun(f"cell statistic {key} missing")
        share = stats["slvt_cells"] / stats["cells"]
        hold = stats["repair_buffer_area_um2"] / stats["cell_area_um2"]
        lines.append(f"cells {stats['cells']:.0f}, SLVT {stats['slvt_cells']:.0f}, "
                     f"area {stats['cell_area_um2']:.1f} um2, repair buffers "
                     f"{stats['repair_buffers']:.0f} with {stats['repair_buffer_area_um2']:.1f} um2")
        results.append(("slvt_share", "-", share, SLVT_SHARE_LIMIT, share <= SLVT_SHARE_LIMIT))
        if args.slvt_goal is not None:
            results.append(("slvt_goal", "-", share, args.slvt_goal, share <= args.slvt_goal))
        results.append(("hold_buffer_area", "-", hold, HOLD_AREA_LIMIT, hold < HOLD_AREA_LIMIT))
    except (CannotRun, subprocess.TimeoutExpired, OSError, ValueError) as error:
        lines.append(f"CANNOT RUN: {error}")
        results.append(("run", "-", 0, 0, False))

    table = [f"{'check':<18}{'corner':<8}{'value':>10}{'limit':>10}  result"]
    for name, corner, value, limit, passed in results:
        table.append(f"{name:<18}{corner:<8}{value:>10.3f}{limit:>10.3f}  {'pass' if passed else 'FAIL'}")
    verdict = all(result[4] for result in results)
    text = "\n".join(lines + [""] + table + ["", f"CLOCK CHECK {'PASS' if verdict else 'FAIL'}"])
    (args.out / "clock_check.txt").write_text(text + "\n")
    print(text)
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())

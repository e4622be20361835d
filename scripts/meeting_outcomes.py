#!/usr/bin/env python3
# ============================================================================
# meeting_outcomes.py    outcomes of the meeting case's sweeps in a trace
# ============================================================================
"""Counts the outcomes of two sweeps of the meeting case in the trace of a
bench run made with +trace: the OUT_GAIN sweep (case S10) and the LONG sweep
across the end of a register reset (case R8).

An S10 trial pair has two outcomes a symbol, 01 for the old gain (the model's
own beats) and 10 for the new one (the alternative). The trial pairs are
every second pair from the section's first pair, in the order of the delays
that tests/gen_cases.py gives the size. An R8 trial reads STATUS once, and
picks 01 where LONG was lost and 10 where it was set. The script fails on a
trace that lacks a trial or holds a line that it can't read.

    scripts/meeting_outcomes.py --points 4 TRACE.log
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402

SYMBOL = re.compile(r"^cycle (\d+): pair (\d+) symbol ([AB]) took outcome ([01]{2})$")
COMMAND = re.compile(r"^[\d.]+ ns: command (\d+) op ")
PICK = re.compile(r"^read ([0-9a-f]{4}) picks outcome ([01]{2})$")
NAMES = {("01", "01"): "both old", ("01", "10"): "A old, B new", ("10", "10"): "both new",
         ("10", "01"): "A new, B old"}


def read_trace(path):
    symbols, picks = {}, []
    command = None
    for line in path.read_text().splitlines():
        line = line.strip()
        if "took outcome" in line:
            match = SYMBOL.match(line)
            if not match:
                sys.exit(f"unread trace line: {line}")
            symbols[(int(match.group(2)), match.group(3))] = match.group(4)
        elif "picks outcome" in line:
            match = PICK.match(line)
            if not match or command is None:
                sys.exit(f"unread trace line: {line}")
            picks.append((command, int(match.group(1), 16), match.group(2)))
        elif ": command " in line:
            match = COMMAND.match(line)
            if not match:
                sys.exit(f"unread trace line: {line}")
            command = int(match.group(1))
    return symbols, picks


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--points", type=int, choices=gen_cases.POINTS_BUILT, required=True)
    parser.add_argument("trace", type=Path)
    args = parser.parse_args()

    case = gen_cases.case_meetings(args.points)
    pairs = {name: pair for name, pair, _, _ in case.sections}
    commands = {name: reg for name, _, reg, _ in case.sections}
    symbols, picks = read_trace(args.trace)

    # S10
    delays = gen_cases.s10_delays(args.points)
    counts = Counter()
    print(f"{case.name}: S10 from pair {pairs['S10']}, {len(delays)} trials")
    print("trial  pair  delay  A   B   outcome             datasheet bound")
    for trial, delay in enumerate(delays):
        pair = pairs["S10"] + 2 * trial
        if (pair, "A") not in symbols or (pair, "B") not in symbols:
            sys.exit(f"S10 trial {trial}: pair {pair} is not in the trace")
        key = (symbols[(pair, "A")], symbols[(pair, "B")])
        name = NAMES.get(key)
        if name is None:
            sys.exit(f"S10 trial {trial}: pair {pair} took outcomes {key}, which the script can't read")
        bound = gen_cases.s10_outcome(args.points, delay) or "either"
        bound = {"new": "both new", "old": "both old"}.get(bound, bound)
        counts[name] += 1
        print(f"{trial:5d}  {pair:4d}  {delay:5d}  {key[0]}  {key[1]}  {name:18s}  {bound}")
    print("S10 outcome counts: " + ", ".join(f"{name} {counts[name]}" for name in
                                             ("both old", "A old, B new", "both new", "A new, B old")))

    # R8
    waits = gen_cases.r8_delays(args.points)
    status = gen_cases.ADDRESS_STATUS
    found = [outcome for command, address, outcome in picks
             if commands["R8"] <= command < commands["R10"] and address == status]
    if len(found) != len(waits):
        sys.exit(f"R8: {len(found)} STATUS picks in the trace, expected {len(waits)}")
    runs = [f"{wait}:{outcome}" for wait, outcome in zip(waits, found)]
    print(f"R8: {len(waits)} trials, waits and picks " + " ".join(runs))
    print(f"R8 outcome counts: lost {found.count('01')}, set {found.count('10')}")


if __name__ == "__main__":
    main()

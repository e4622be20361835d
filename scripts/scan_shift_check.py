#!/usr/bin/env python3
# ==============================================================================
# scan_shift_check.py    shift simulation through every scan chain
# ==============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 16
GROUPS = 4
SPREAD_LIMIT = 0.02
PASS_LINE = "SCAN SHIFT PASS"
TESTBENCH = Path(__file__).resolve().parent.parent / "tb" / "scan_shift_tb.sv"


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Chain file
# ------------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            match = re.fullmatch(r"chain (\d+) group (\d+) length (\d+) lockups (\d+)", " ".join(words))
            if not match:
                raise CheckError(f"{path}:{number}: cannot read '{line}'")
            index, group, length, lockups = map(int, match.groups())
            current = {"group": group, "length": length, "lockups": lockups, "cells": [], "latches": 0}
            chains[index] = current
        elif words[0] == "-" and len(words) == 3 and words[1] == "lockup" and current is not None:
            current["latches"] += 1
        elif len(words) == 3 and words[0].isdigit() and words[1] in ("core", "reg") and current is not None:
            if int(words[0]) != len(current["cells"]):
                raise CheckError(f"{path}:{number}: position {words[0]} out of order")
            current["cells"].append(words[2])
        else:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
    return chains


def check_structure(chains):
    problems = []
    if sorted(chains) != list(range(CHAINS)):
        problems.append(f"chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for index, chain in sorted(chains.items()):
        if len(chain["cells"]) != chain["length"]:
            problems.append(f"chain {index}: {len(chain['cells'])} cells listed, length {chain['length']}")
        if chain["latches"] != chain["lockups"]:
            problems.append(f"chain {index}: {chain['latches']} lockup lines, header {chain['lockups']}")
    for group in range(GROUPS):
        count = sum(1 for chain in chains.values() if chain["group"] == group)
        if count != CHAINS // GROUPS:
            problems.append(f"group {group} has {count} chains, expected {CHAINS // GROUPS}")
    names = [name for chain in chains.values() for name in chain["cells"]]
    if len(names) != len(set(names)):
        problems.append("a cell appears in more than one chain position")
    lengths = [chain["length"] for chain in chains.values()]
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        if spread > SPREAD_LIMIT:
            problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.2f}%,"
                            f" limit {100 * SPREAD_LIMIT:.0f}%")
    else:
        problems.append("a chain is empty")
    return problems


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def instance_span(text, name):
    pattern = re.compile(r"(?m)^\s*(\w+)\s+" + re.escape(verilog_name(name).rstrip()) + r"\s*\(")
    match = pattern.search(text)
    if not match:
        raise CheckError(f"instance {name} of the chain file is not in the netlist")
    end = text.index(";", match.end())
    return match.start(), end, match.group(1)


def swap_scan_inputs(text, first, second):
    spans = []
    for name in (first, second):
        start, end, _ = instance_span(text, name)
        pin = re.search(r"\.SI\s*\(([^()]*)\)", text[start:end])
        if not pin:
            raise CheckError(f"instance {name} has no SI connection")
        spans.append((start + pin.start(1), start + pin.end(1), pin.group(1)))
    (a_start, a_end, a_net), (b_start, b_end, b_net) = sorted(spans)
    return text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]


def cell_masters(text):
    return set(re.findall(r"(?m)^\s*(\w+_ASAP7_75t_\w+)\s+", text))


# Tap, fill and decap cells have no signal pins and appear with an empty
# connection list.
def physical_only(text, master):
    connections = re.findall(r"(?m)^\s*" + master + r"\s+\S+\s*\((.*?)\);", text)
    return bool(connections) and all(not item.strip() for item in connections)


def model_modules(paths):
    modules = set()
    for path in paths:
        modules.update(re.findall(r"(?m)^\s*module\s+(\w+)", path.read_text()))
    return modules


# The cell models leave out the integrated clock gate, whose function is a
# latch on the low phase followed by an AND.
def clock_gate_model(name):
    return (f"module {name} (GCLK, ENA, SE, CLK);\n"
            "  output GCLK;\n"
            "  input  ENA, SE, CLK;\n"
            "  reg    enable_latch;\n"
            "  always @*\n"
            "    if (!CLK) enable_latch = ENA | SE;\n"
            "  assign GCLK = CLK & enable_latch;\n"
            "endmodule\n")


# ------------------------------------------------------------------------------
# Testbench parameters
# ------------------------------------------------------------------------------

def chain_include(chains):
    longest = max(chain["length"] for chain in chains.values())
    order = [chains[index] for index in range(CHAINS)]
    lines = [
        f"localparam int CHAINS = {CHAINS};",
        f"localparam int LONGEST = {longest};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in order) + "};",
        "localparam int GROUP [CHAINS] = '{" + ", ".join(str(c["group"]) for c in order) + "};",
        "wire [LONGEST-1:0] chain_state [CHAINS];",
    ]
    for index, chain in enumerate(order):
        for position, name in enumerate(chain["cells"]):
            lines.append(f"assign chain_state[{index}][{position}] = dut.{verilog_name(name)}.QN;")
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def simulate(work, netlist_text, sources, include_text, simulator, seed, label):
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "netlist.v"
    netlist.write_text(netlist_text)
    (work / "scan_shift_chains.svh").write_text(include_text)
    files = [str(path) for path in sources] + [str(netlist), str(TESTBENCH)]
    file_list = work / "files.f"
    file_list.write_text(f"+incdir+{work}\n" + "\n".join(files) + "\n")
    command = simulator.format(files=file_list, top="scan_shift_tb", seed=seed, work=work)
    start = time.monotonic()
    with open(work / "sim.log", "w") as log:
        result = subprocess.run(command, shell=True, cwd=work, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    text = (work / "sim.log").read_text(errors="replace")
    passed = result.returncode == 0 and PASS_LINE in text
    summary = [line for line in text.splitlines() if line.startswith("SCAN SHIFT")]
    print(f"{label}: exit {result.returncode}, {seconds:.0f} s, {summary[-1] if summary else 'no result line'}")
    return passed, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True, help="netlist after stitching")
    parser.add_argument("--chains", type=Path, required=True, help="chain file of the stitch")
    parser.add_argument("--models", type=Path, nargs="+", required=True, help="cell models")
    parser.add_argument("--macros", type=Path, nargs="*", default=[], help="macro models")
    parser.add_argument("--work", type=Path, required=True, help="scratch folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIM"),
                        help="command with {files}, {top}, {seed} and {work}; default $SCAN_SIM")
    args = parser.parse_args()

    try:
        if not args.simulator:
            raise CheckError("no simulator command: give --simulator or set SCAN_SIM")
        for path in [args.netlist, args.chains, *args.models, *args.macros, TESTBENCH]:
            if not path.is_file():
                raise CheckError(f"missing input {path}")

        chains = read_chains(args.chains)
        problems = check_structure(chains)
        for problem in problems:
            print(f"chains: {problem}")
        lengths = [chain["length"] for chain in chains.values()]
        print(f"chains: {len(chains)}, lengths {min(lengths)} to {max(lengths)},"
              f" {sum(lengths)} cells, {sum(c['lockups'] for c in chains.values())} lockup latches")

        netlist_text = args.netlist.read_text()
        missing = cell_masters(netlist_text) - model_modules(args.models)
        gates = sorted(name for name in missing if name.startswith("ICG"))
        empty = sorted(name for name in missing - set(gates) if physical_only(netlist_text, name))
        unknown = missing - set(gates) - set(empty)
        if unknown:
            raise CheckError(f"no model for {', '.join(sorted(unknown))}")
        work = args.work.resolve()
        work.mkdir(parents=True, exist_ok=True)
        gate_models = work / "clock_gates.v"
        gate_models.write_text("".join(clock_gate_model(name) for name in gates)
                               + "".join(f"module {name};\nendmodule\n" for name in empty))
        sources = [path.resolve() for path in [*args.models, *args.macros]] + [gate_models]
        include_text = chain_include(chains)

        passed, _ = simulate(work / "netlist", netlist_text, sources, include_text,
                             args.simulator, args.seed, "netlist")

        # Self-check: the same bench on a copy with the SI pins of two cells
        # of one group exchanged must fail.
        group_chains = [index for index in sorted(chains) if chains[index]["group"] == chains[0]["group"]]
        first = chains[group_chains[0]]["cells"][len(chains[group_chains[0]]["cells"]) // 2]
        second = chains[group_chains[1]]["cells"][len(chains[group_chains[1]]["cells"]) // 2]
        broken_text = swap_scan_inputs(netlist_text, first, second)
        broken_passed, _ = simulate(work / "broken", broken_text, sources, include_text,
                                    args.simulator, args.seed, f"SI of {first} and {second} exchanged")
    except CheckError as error:
        print(f"scan shift check: FAIL: {error}")
        return 1

    if broken_passed:
        print("scan shift check: FAIL: the bench passed a netlist with a broken chain")
        return 1
    if problems or not passed:
        print("scan shift check: FAIL")
        return 1
    print("scan shift check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

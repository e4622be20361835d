#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py    workload power of a sign-off run by group
# ==============================================================================
# Reads the power folder of a sign-off run (the instance table and the clock
# report that lists each register and clock cell) with the layout's list of
# repair buffers and the macro figures of the locked limits, and gives the
# power by the groups of the power document (section 9.5): macros, clock
# network, bank request and read data registers, other registers, hold
# buffers and the rest of the logic. The groups must add up to the run's
# power_mw within 1 uW, or the script fails.
#
#   scripts/power_breakdown.py --run build/signoff/dmttx4_1250 \
#       --repairs build/flow/points4_1250/repair_buffers.txt --limits signoff/dmttx4_1250.limits.toml

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

REQUEST = re.compile(r"\.u_bank\.(rd_en_q|rd_addr_q|wr_en_q|wr_addr_q|wr_data_q|wr_mask_q)(\[|\$|$)")
READ_DATA = re.compile(r"\.u_bank\.rd_data(\[|\$|$)")

GROUPS = ["macro internal (clock and enable pins)", "macro output nets", "macro leakage and fixed figure",
          "clock network", "bank request registers", "bank read data registers", "other registers",
          "combinational logic", "hold buffers"]


def main():
    parser = argparse.ArgumentParser(description="workload power of a sign-off run by group")
    parser.add_argument("--run", type=Path, required=True, help="the sign-off run's folder")
    parser.add_argument("--repairs", type=Path, required=True, help="the layout's list of repair buffers")
    parser.add_argument("--limits", type=Path, required=True, help="locked limits with [power] macro_mw")
    args = parser.parse_args()

    def stop(message):
        print(f"POWER BREAKDOWN FAIL: {message}")
        sys.exit(2)

    instances = args.run / "power" / "instances.tsv"
    clocks = args.run / "power" / "clocks.log"
    report = args.run / "report.json"
    for path in (instances, clocks, report, args.repairs, args.limits):
        if not path.is_file():
            stop(f"missing {path}")
    macro_mw = tomllib.loads(args.limits.read_text())["power"]["macro_mw"]
    figures = json.loads(report.read_text()).get("figures", {})
    if "power_mw" not in figures:
        stop(f"{report} has no power_mw")

    kind = {}
    for line in clocks.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP":
            kind[words[2]] = words[1]
    if not kind:
        stop(f"{clocks} lists no register or clock cell")
    hold = {name for name in args.repairs.read_text().split() if name.startswith("hold")}

    power = dict.fromkeys(GROUPS, 0.0)
    count = dict.fromkeys(GROUPS, 0)
    rows = instances.read_text().splitlines()
    if rows[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        stop(f"{instances} has an unknown header")
    for row in rows[1:]:
        name, cell, internal, switching, leakage, total = row.split("\t")
        internal, switching, leakage, total = (float(v) * 1e3 for v in (internal, switching, leakage, total))
        if cell in macro_mw:
            parts = {"macro internal (clock and enable pins)": internal, "macro output nets": switching,
                     "macro leakage and fixed figure": leakage + macro_mw[cell]}
            for group, value in parts.items():
                power[group] += value
                count[group] += 1
            continue
        if kind.get(name) == "clock":
            group = "clock network"
        elif kind.get(name) == "sequential":
            group = ("bank request registers" if REQUEST.search(name) else
                     "bank read data registers" if READ_DATA.search(name) else "other registers")
        elif name in hold:
            group = "hold buffers"
        else:
            group = "combinational logic"
        power[group] += total
        if total > 0 or not cell.startswith(("FILLER", "DECAP", "TAPCELL")):
            count[group] += 1
    total = sum(power.values())
    if abs(total - figures["power_mw"]) > 1e-3:
        stop(f"the groups add up to {total:.4f} mW and the run gives {figures['power_mw']:.4f} mW")
    leakage = figures.get("leakage_power_mw")
    print(f"{'group':<42}{'cells':>8}{'mW':>10}")
    for group in GROUPS:
        print(f"{group:<42}{count[group]:>8}{power[group]:>10.2f}")
    print(f"{'total':<42}{'':>8}{total:>10.2f}")
    if leakage is not None:
        print(f"leakage in the run's figures: {leakage:.3f} mW")
    print("POWER BREAKDOWN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# model_compare.py    timing models against flat timing of the block
# ==============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

# Mode, corners, inputs, outputs and clocks of each comparison
CASES = (
    ("func", ("ss", "tt", "ff"),
     ("s_axis_tdata[0]", "s_axis_tdata[31]", "s_axis_tvalid", "s_axis_tlast",
      "reg_req", "reg_addr[15]", "reg_wdata[0]"),
     ("s_axis_tready", "dac_data[0]", "dac_data[63]", "dac_valid",
      "reg_rdata[0]", "reg_rdata[31]", "reg_ack"),
     ("clk_core", "clk_reg")),
    ("shift", ("ss", "ff"),
     ("scan_in[0]", "scan_in[7]", "scan_in[15]"),
     ("scan_out[0]", "scan_out[7]", "scan_out[15]"),
     ("scan_clk",)),
)
LIMIT_PS = 0.5
LIMIT_SHARE = 0.01

HERE = Path(__file__).resolve().parent


class CannotRead(Exception):
    pass


def wrapper(netlist, path):
    ports = []
    for line in netlist.read_text().splitlines():
        match = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
        if match:
            ports.append(match.groups())
        elif re.match(r"\s*(wire|endmodule)\b", line):
            break
    if not ports:
        raise CannotRead(f"no ports in {netlist}")
    names = [name for _, _, name in ports]
    lines = [f"module dmttx_model_top ({', '.join(names)});"]
    lines += [f" {direction} {width or ''}{name};" for direction, width, name in ports]
    lines.append(f" dmttx u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def model_name(mode, corner):
    return f"dmttx_{corner}.lib" if mode == "func" else f"dmttx_{mode}_{corner}.lib"


def dump(side, case, corner, args):
    mode, _, inputs, outputs, clocks = case
    output = args.out / f"{mode}_{corner}_{side}.txt"
    output.unlink(missing_ok=True)
    env = dict(os.environ)
    env.update({
        "COMPARE_SIDE": side,
        "COMPARE_MODE": mode,
        "COMPARE_CORNER": corner,
        "COMPARE_OUTPUT": str(output),
        "COMPARE_VIEWS": str(args.views),
        "COMPARE_MODEL": str(args.views / model_name(mode, corner)),
        "COMPARE_DB": str(args.db),
        "COMPARE_WRAPPER": str(args.out / "model_top.v"),
        "COMPARE_INPUTS": " ".join(inputs),
        "COMPARE_OUTPUTS": " ".join(outputs),
        "COMPARE_CLOCKS": " ".join(clocks),
    })
    command = args.layout.split() + [str(HERE / "model_compare.tcl")]
    log = args.out / f"{mode}_{corner}_{side}.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=args.timeout)
    if result.returncode != 0 or not output.exists():
        raise CannotRead(f"{mode} {corner} {side}: timing session failed, see {log}")
    return output.read_text()


# Messages of the timer land among the reports. They are kept apart and
# shown with the table.
def sections(text, messages):
    found = {}
    for block in re.split(r"^# ", text, flags=re.M)[1:]:
        title, _, body = block.partition("\n")
        lines = []
        for line in body.splitlines():
            if re.match(r"\[(WARNING|ERROR|INFO) ", line):
                messages.add(line.strip())
            else:
                lines.append(line)
        found[title.strip()] = "\n".join(lines)
    return found


def one_path(found, title):
    if title not in found:
        raise CannotRead(f"no section '{title}'")
    try:
        checks = json.loads(found[title])["checks"]
    except (ValueError, KeyError) as error:
        raise CannotRead(f"'{title}': report not readable ({error})")
    if len(checks) != 1:
        raise CannotRead(f"'{title}': {len(checks)} paths, expected one")
    return checks[0]


def ps(value):
    return float(value) * 1e12


# Each figure is taken against the clock edge at the clock port, as a model
# gives it: a setup or hold time at an input, and a clock-to-output delay.
def figures(text, case, messages):
    _, _, inputs, outputs, clocks = case
    found = sections(text, messages)
    values = {}
    for port in inputs:
        path = one_path(found, f"input {port} max")
        data = ps(path["data_arrival_time"]) - ps(path["source_path"][0]["arrival"])
        clock = ps(path["target_clock_path"][-1]["arrival"]) - ps(path["target_clock_path"][0]["arrival"])
        values[("setup", port, path["target_clock"])] = data + ps(path["margin"]) - clock - ps(path["crpr"])
        path = one_path(found, f"input {port} min")
        data = ps(path["data_arrival_time"]) - ps(path["source_path"][0]["arrival"])
        clock = ps(path["target_clock_path"][-1]["arrival"]) - ps(path["target_clock_path"][0]["arrival"])
        values[("hold", port, path["target_clock"])] = clock - ps(path["margin"]) - data - ps(path["crpr"])
    for port in outputs:
        for delay in ("max", "min"):
            path = one_path(found, f"output {port} {delay}")
            start = ps(path["source_clock_path"][0]["arrival"])
            values[(f"clock to output {delay}", port, path["source_clock"])] = ps(path["data_arrival_time"]) - start
    latency = found.get("latency", "")
    for clock in clocks:
        match = re.search(rf"Clock {re.escape(clock)}\nrise -> rise\n(?:.*\n)*?\s*([-\d.]+)\s+([-\d.]+) latency\n", latency)
        if not match:
            raise CannotRead(f"no rise latency of {clock}")
        values[("insertion min", clock, clock)] = float(match.group(1))
        values[("insertion max", clock, clock)] = float(match.group(2))
    return values


def main():
    parser = argparse.ArgumentParser(description="Compare the timing models with flat timing.")
    parser.add_argument("--db", type=Path, required=True)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--layout", required=True, help="command that runs a timing script")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    rows, failed, messages = [], False, set()
    try:
        needed = [args.db, args.views / "dmttx.v", args.views / "dmttx.lef"]
        for mode, corners, *_ in CASES:
            for corner in corners:
                needed += [args.views / model_name(mode, corner), args.views / f"dmttx_{corner}.spef"]
        for path in needed:
            if not path.is_file():
                raise CannotRead(f"missing input {path}")
        wrapper(args.views / "dmttx.v", args.out / "model_top.v")
        for case in CASES:
            mode, corners = case[:2]
            for corner in corners:
                flat = figures(dump("flat", case, corner, args), case, messages)
                model = figures(dump("model", case, corner, args), case, messages)
                if set(flat) != set(model):
                    raise CannotRead(f"{mode} {corner}: the two sides give different figures "
                                     f"({sorted(set(flat) ^ set(model))})")
                for key in flat:
                    difference = model[key] - flat[key]
                    within = abs(difference) <= max(LIMIT_PS, LIMIT_SHARE * abs(flat[key]))
                    rows.append((mode, corner, *key, flat[key], model[key], difference, within))
    except (CannotRead, subprocess.TimeoutExpired, OSError, KeyError, IndexError, ValueError) as error:
        print(f"CANNOT READ: {error}")
        failed = True

    table = [f"{'mode':<7}{'corner':<7}{'figure':<24}{'port':<18}{'clock':<10}"
             f"{'flat':>9}{'model':>9}{'diff':>8}  within"]
    for mode, corner, figure, port, clock, flat, model, difference, within in rows:
        table.append(f"{mode:<7}{corner:<7}{figure:<24}{port:<18}{clock:<10}{flat:>9.1f}{model:>9.1f}"
                     f"{difference:>8.1f}  {'yes' if within else 'NO'}")
    outside = sum(1 for row in rows if not row[-1])
    table.append("")
    table += [f"timer: {message}" for message in sorted(messages)]
    table.append(f"{len(rows)} figures, {outside} differ by more than {LIMIT_PS} ps and {LIMIT_SHARE:.0%}")
    if failed:
        table.append("MODEL COMPARE FAIL: a figure could not be read")
    else:
        table.append("MODEL COMPARE DONE")
    text = "\n".join(table)
    (args.out / "model_compare.txt").write_text(text + "\n")
    print(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

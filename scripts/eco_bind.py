#!/usr/bin/env python3
# ==============================================================================
# eco_bind.py    bind a metal-only change to free spare cells
# ==============================================================================

import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_check import OUTPUTS, Fault, read_def, read_spares  # noqa: E402

OUTPUT_PIN = {"flop": "QN"}
INPUT_PINS = {
    "inv": ["A"], "buf": ["A"],
    "nand2": ["A", "B"], "nor2": ["A", "B"], "and2": ["A", "B"], "or2": ["A", "B"],
    "xor2": ["A", "B"], "xnor2": ["A", "B"],
    "aoi21": ["A1", "A2", "B"], "oai21": ["A1", "A2", "B"],
    "aoi22": ["A1", "A2", "B1", "B2"], "ao22": ["A1", "A2", "B1", "B2"],
    "flop_core": ["D"], "flop_register": ["D"],
}
SOURCE = re.compile(r"^(gate|pin|net):(\S+)$")


def raw_name(plain, names):
    escaped = plain.replace("[", "\\[").replace("]", "\\]")
    for candidate in (plain, escaped):
        if candidate in names:
            return candidate
    raise Fault(f"{plain} is not in the routed database")


def split_pin(text):
    if "/" not in text:
        raise Fault(f"pin {text} is not INSTANCE/PIN")
    instance, pin = text.rsplit("/", 1)
    return instance, pin


# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------

def read_change(path):
    change = tomllib.loads(Path(path).read_text())
    unknown = set(change) - {"description", "gate", "connect"}
    if unknown:
        raise Fault(f"{path}: unknown keys {sorted(unknown)}")
    gates = change.get("gate", [])
    if not gates:
        raise Fault(f"{path}: no gates")
    names = set()
    for gate in gates:
        unknown = set(gate) - {"name", "function", "inputs", "register", "near"}
        if unknown or not {"name", "function", "inputs"} <= set(gate):
            raise Fault(f"{path}: gate {gate.get('name')} has keys {sorted(gate)}")
        if gate["function"] not in INPUT_PINS:
            raise Fault(f"gate {gate['name']}: no spare has the function {gate['function']}")
        if gate["name"] in names:
            raise Fault(f"gate {gate['name']} is named twice")
        names.add(gate["name"])
        for pin, source in gate["inputs"].items():
            if pin not in INPUT_PINS[gate["function"]]:
                raise Fault(f"gate {gate['name']}: a {gate['function']} has no input {pin}")
            if not SOURCE.match(source):
                raise Fault(f"gate {gate['name']}/{pin}: source {source} is not gate:, pin: or net:")
        if gate["function"].startswith("flop") and "register" not in gate:
            raise Fault(f"flop {gate['name']} names no reference register")
    for connect in change.get("connect", []):
        if set(connect) != {"pin", "to"} or not SOURCE.match(connect["to"]):
            raise Fault(f"{path}: connect {connect} needs pin and to = gate:, pin: or net:")
        if connect["pin"].rsplit("/", 1)[-1] in OUTPUTS:
            raise Fault(f"{path}: connect moves the output pin {connect['pin']}, which would give a net two drivers")
    for source in [s for gate in gates for s in gate["inputs"].values()] + [c["to"] for c in change.get("connect", [])]:
        kind, name = SOURCE.match(source).groups()
        if kind == "gate" and name not in names:
            raise Fault(f"source {source} names no added gate")
    return change


# ------------------------------------------------------------------------------
# Binding
# ------------------------------------------------------------------------------

# A spare is in use once an output is wired or an input other than a flop's
# clock shares a net with a cell that is not a spare.
def free_spares(spares, components, nets):
    used = set()
    for pins in nets.values():
        strangers = any(not instance.startswith("spare_c") for instance, _ in pins)
        for instance, pin in pins:
            if instance.startswith("spare_c") and (pin in OUTPUTS - {"L", "H"} or (strangers and pin != "CLK")):
                used.add(instance)
    return {name: spare for name, spare in spares.items()
            if name in components and name not in used and not spare["function"].startswith("tie")}


def main():
    parser = argparse.ArgumentParser(description="bind a metal-only change to free spare cells")
    parser.add_argument("--change", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--out", required=True, help="folder for bind.tcl, renames.txt and binding.rpt")
    parser.add_argument("--prefix", default="eco")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("bind.tcl", "renames.txt", "binding.rpt"):
        (out / name).unlink(missing_ok=True)
    try:
        change = read_change(args.change)
        spares = read_spares(args.spares)
        components, nets = read_def(Path(args.def_file).read_text())
        raw_components = {}
        for line in re.findall(r"^\s+- (\S+) \S+", Path(args.def_file).read_text().split("\nNETS ")[0], re.M):
            raw_components[line.replace("\\", "")] = line
        net_of_pin = {}
        for net, pins in nets.items():
            for instance, pin in pins:
                net_of_pin[(instance, pin)] = net
        free = free_spares(spares, components, nets)

        gates = {gate["name"]: gate for gate in change["gate"]}

        def position(instance):
            component = components.get(instance)
            if component is None or component["x"] is None:
                raise Fault(f"{instance} is not placed in the routed database")
            return component["x"], component["y"]

        def source_points(source, binding):
            kind, name = SOURCE.match(source).groups()
            if kind == "gate":
                return [position(binding[name])] if name in binding else []
            if kind == "pin":
                instance, _ = split_pin(name)
                raw_name(instance, raw_components)
                return [position(instance)]
            if name not in nets:
                raise Fault(f"net {name} is not in the routed database")
            return [position(instance) for instance, _ in nets[name]][:1]

        # A gate with a near key is bound by its distance to that instance
        # alone, which keeps a timing-critical gate by its endpoint.
        def connection_points(gate_name, binding):
            if "near" in gates[gate_name]:
                instance = gates[gate_name]["near"]
                raw_name(instance, raw_components)
                return [position(instance)]
            points = []
            for source in gates[gate_name]["inputs"].values():
                points += source_points(source, binding)
            for other in change["gate"]:
                if any(source == f"gate:{gate_name}" for source in other["inputs"].values()) and other["name"] in binding:
                    points.append(position(binding[other["name"]]))
            for connect in change.get("connect", []):
                if connect["to"] == f"gate:{gate_name}":
                    points.append(position(split_pin(connect["pin"])[0]))
            return points

        def cost(spare, points):
            x, y = spares[spare]["x"], spares[spare]["y"]
            return sum(abs(x - px) + abs(y - py) for px, py in points)

        # Each gate in turn, those with a near key first, takes the free spare
        # of its function nearest its connections, and two more rounds move
        # each to its best spare with every other gate bound.
        binding = {}
        order = sorted(change["gate"], key=lambda gate: "near" not in gate)
        for round_number in range(3):
            for gate in order:
                taken = {spare for name, spare in binding.items() if name != gate["name"]}
                candidates = [name for name, spare in free.items()
                              if spare["function"] == gate["function"] and name not in taken]
                if not candidates:
                    raise Fault(f"no free spare {gate['function']} for gate {gate['name']}")
                points = connection_points(gate["name"], binding)
                binding[gate["name"]] = min(candidates, key=lambda name: (cost(name, points), name))

        # Nets and pin edits
        def net_name(gate_name):
            return f"{args.prefix}_{gate_name}"

        def resolve(source):
            kind, name = SOURCE.match(source).groups()
            if kind == "gate":
                return net_name(name)
            if kind == "net":
                return name
            instance, pin = split_pin(name)
            key = (instance, pin)
            if key not in net_of_pin:
                raise Fault(f"pin {name} is on no net")
            return net_of_pin[key]

        disconnect, connect = [], []
        for gate in change["gate"]:
            spare = binding[gate["name"]]
            function = "flop" if gate["function"].startswith("flop") else gate["function"]
            connect.append((spare, OUTPUT_PIN.get(function, "Y"), net_name(gate["name"])))
            for pin, source in gate["inputs"].items():
                disconnect.append((spare, pin))
                connect.append((spare, pin, resolve(source)))
        for item in change.get("connect", []):
            instance, pin = split_pin(item["pin"])
            raw_name(instance, raw_components)
            if (instance, pin) not in net_of_pin:
                raise Fault(f"pin {item['pin']} is on no net")
            disconnect.append((instance, pin))
            connect.append((instance, pin, resolve(item["to"])))

        def tcl_word(text):
            return "{" + text + "}"

        lines = [f"# metal-only change {Path(args.change).parent.name}, written by scripts/eco_bind.py from {args.change}",
                 "set eco_spares {" + " ".join(tcl_word(raw_components[binding[g['name']]]) for g in change["gate"]) + "}",
                 "set eco_new_nets {" + " ".join(tcl_word(net_name(g["name"])) for g in change["gate"]) + "}",
                 "set eco_disconnect {"]
        lines += [f"    {{{tcl_word(raw_components[i])} {p}}}" for i, p in disconnect]
        lines += ["}", "set eco_connect {"]
        lines += [f"    {{{tcl_word(raw_components[i])} {p} {tcl_word(n)}}}" for i, p, n in connect]
        lines += ["}"]
        (out / "bind.tcl").write_text("\n".join(lines) + "\n")

        def verilog_name(name):
            return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name

        renames = [f"{raw_components[binding[g['name']]]} {verilog_name(g['register'])}"
                   for g in change["gate"] if g["function"].startswith("flop")]
        (out / "renames.txt").write_text("# used spare flop and the reference register it stands for\n" + "\n".join(renames) + "\n")

        report = ["gate            function       spare                        at (um)             connections  farthest (um)  total (um)"]
        for gate in change["gate"]:
            spare = binding[gate["name"]]
            points = connection_points(gate["name"], binding)
            distances = [abs(spares[spare]["x"] - px) + abs(spares[spare]["y"] - py) for px, py in points]
            report.append(f"{gate['name']:<15} {gate['function']:<14} {spare:<28} "
                          f"({spares[spare]['x']:7.2f}, {spares[spare]['y']:7.2f})  {len(points):11d}  "
                          f"{max(distances, default=0):13.1f}  {sum(distances):10.1f}")
        report.append(f"{len(change['gate'])} gates on spares, {len(change.get('connect', []))} pins moved, "
                      f"{len(free) - len(binding)} free spares left")
        (out / "binding.rpt").write_text("\n".join(report) + "\n")
        print("\n".join(report))
    except (Fault, OSError, tomllib.TOMLDecodeError) as fault:
        print(f"ECO BIND FAIL: {fault}")
        return 1
    print(f"ECO BIND PASS: {out / 'bind.tcl'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

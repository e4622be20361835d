#!/usr/bin/env python3
# ==============================================================================
# spare_check.py    spare cells of a layout against the spare list
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_c\d+_")
GROUP_GATE = re.compile(r"g_group\[(\d+)\]\.u_(core|reg)_gate\.")
CLOCK_PASS = re.compile(r"^(BUF|INV|HB|CKINV)")
TIE_OUTPUT = {"TIELO": "L", "TIEHI": "H"}
OUTPUTS = {"Y", "QN", "Q", "L", "H", "CON", "SN"}
TIE_FANOUT = 12


class Fault(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_spares(path):
    spares = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 7 or not SPARE.match(fields[0]):
            raise Fault(f"{path}:{number}: line not understood: {line}")
        name, master, function, kind, x, y, orient = fields
        spares[name] = dict(master=master, function=function, x=float(x), y=float(y), orient=orient)
    if not spares:
        raise Fault(f"{path}: no spare cells listed")
    return spares


def def_sections(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Fault("DEF has no UNITS line")
    sections = {}
    for name in ("COMPONENTS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise Fault(f"DEF has no {name} section")
        sections[name] = match.group(1)
    return int(units.group(1)), sections


def statements(body):
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if statement:
            yield statement


def read_def(text):
    dbu, sections = def_sections(text)
    orient_names = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
    components = {}
    for statement in statements(sections["COMPONENTS"]):
        match = re.fullmatch(r"- (\S+) (\S+)(.*)", statement)
        if not match:
            raise Fault(f"component not understood: {statement[:120]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            status, x, y, orient = place.groups()
            components[name.replace("\\", "")] = dict(master=master, status=status, x=int(x) / dbu,
                                                      y=int(y) / dbu, orient=orient_names.get(orient, orient))
        else:
            components[name.replace("\\", "")] = dict(master=master, status="UNPLACED", x=None, y=None, orient=None)
    nets = {}
    for statement in statements(sections["NETS"]):
        match = re.match(r"- (\S+)", statement)
        if not match:
            raise Fault(f"net not understood: {statement[:120]}")
        head = statement.split(" + ")[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        nets[match.group(1)] = [(instance.replace("\\", ""), pin) for instance, pin in pins if instance != "PIN"]
    return components, nets


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def check(spares, components, nets):
    problems = []
    for name, spare in spares.items():
        component = components.get(name)
        if component is None:
            problems.append(f"{name} is not in the layout")
            continue
        if component["master"] != spare["master"]:
            problems.append(f"{name} is a {component['master']}, listed as {spare['master']}")
        if component["status"] != "FIXED":
            problems.append(f"{name} is {component['status']}, not fixed")
        elif (abs(component["x"] - spare["x"]) > 1e-3 or abs(component["y"] - spare["y"]) > 1e-3
              or component["orient"] != spare["orient"]):
            problems.append(f"{name} stands at ({component['x']:.3f}, {component['y']:.3f}) {component['orient']}, "
                            f"listed at ({spare['x']:.3f}, {spare['y']:.3f}) {spare['orient']}")
    extra = sorted(name for name in components if SPARE.match(name) and name not in spares)
    if extra:
        problems.append(f"{len(extra)} spare cells are not in the list, such as {extra[0]}")

    # Each spare input on a net of its own cluster's tie, or a clock pin on a
    # clock net; outputs open, and ties driving only their cluster's spares
    pins_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pins_of.setdefault(instance, {})[pin] = net
    ties = {name for name, spare in spares.items() if spare["function"].startswith("tie")}
    for name, spare in spares.items():
        if name not in components:
            continue
        cluster = name.split("_")[1]
        for pin, net in sorted(pins_of.get(name, {}).items()):
            loads = [entry for entry in nets[net] if entry != (name, pin)]
            if name in ties:
                if pin not in OUTPUTS:
                    problems.append(f"tie {name} has pin {pin} on net {net}")
                    continue
                strangers = [f"{instance}/{load}" for instance, load in loads
                             if not instance.startswith(f"spare_{cluster}_") or instance in ties]
                if strangers:
                    problems.append(f"tie {name} drives {strangers[0]}, outside its cluster's spares")
                if len(loads) > TIE_FANOUT:
                    problems.append(f"tie {name} drives {len(loads)} pins, more than {TIE_FANOUT}")
            elif pin in OUTPUTS:
                problems.append(f"output {name}/{pin} is connected to net {net}")
            elif pin == "CLK" and spare["function"].startswith("flop"):
                tree = clock_tree(net, nets, components, pins_of)
                wanted = "core" if spare["function"] == "flop_core" else "reg"
                if tree is None or tree[1] != wanted:
                    problems.append(f"clock of {name} is on net {net}, not behind a {wanted} tree group gate")
            else:
                drivers = [instance for instance, _ in loads if instance in ties and instance.startswith(f"spare_{cluster}_")]
                if len(drivers) != 1 or len(loads) > TIE_FANOUT:
                    problems.append(f"input {name}/{pin} is on net {net}, not tied by a tie of its cluster")

    # Every spare of a master has the inputs that any spare of that master has
    inputs = {}
    for name, spare in spares.items():
        if name not in ties:
            inputs.setdefault(spare["master"], set()).update(pin for pin in pins_of.get(name, {}) if pin not in OUTPUTS)
    for name, spare in spares.items():
        if name in ties or name not in components:
            continue
        open_pins = inputs[spare["master"]] - set(pins_of.get(name, {}))
        if open_pins:
            problems.append(f"input {name}/{sorted(open_pins)[0]} is open")
        if not inputs[spare["master"]]:
            problems.append(f"every input of every {spare['master']} spare is open")
    return problems


# Group gate behind a clock net, through clock buffers and inverters: its
# group and tree, or None
def clock_tree(net, nets, components, pins_of):
    for _ in range(64):
        drivers = [(instance, pin) for instance, pin in nets.get(net, [])
                   if pin in ("Y", "GCLK") and instance in components]
        if len(drivers) != 1:
            return None
        instance, _ = drivers[0]
        match = GROUP_GATE.search(instance)
        if match:
            return int(match.group(1)), match.group(2)
        if not CLOCK_PASS.match(components[instance]["master"]):
            return None
        net = pins_of.get(instance, {}).get("A")
        if net is None:
            return None
    return None


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# A spare moved, one of its outputs wired, an input cut, a flop clocked
# from the other tree, a tie loaded past its fanout and an input tied from
# another cluster each have to be found, or the check proves nothing.
def self_test(spares, components, nets):
    gate = next(name for name, spare in spares.items() if spare["function"] == "nand2")
    flop = next(name for name, spare in spares.items() if spare["function"] == "flop_core")
    register_flop = next(name for name, spare in spares.items() if spare["function"] == "flop_register")
    net_of = {entry: net for net, pins in nets.items() for entry in pins}
    cluster = gate.split("_")[1]
    own_tie = net_of[(gate, "A")]
    other_tie = next(net for (instance, pin), net in net_of.items()
                     if instance.startswith("spare_") and not instance.startswith(f"spare_{cluster}_")
                     and spares.get(instance, {}).get("function", "").startswith("tie"))

    def moved_pin(entry, target):
        copy = {net: [pin for pin in pins if pin != entry] for net, pins in nets.items()}
        copy[target].append(entry)
        return copy

    moved = {name: dict(entry) for name, entry in components.items()}
    moved[gate]["x"] += 0.054
    some_net = next(net for net, pins in nets.items() if not any(SPARE.match(instance) for instance, _ in pins) and pins)
    wired = {net: list(pins) for net, pins in nets.items()}
    wired[some_net].append((flop, "QN"))
    cut = {net: [entry for entry in pins if entry != (gate, "A")] for net, pins in nets.items()}
    loaded = {net: list(pins) for net, pins in nets.items()}
    loaded[own_tie] += [(f"spare_{cluster}_extra_{index}", "A") for index in range(12)]
    cases = [("moved", moved, nets, f"{gate} stands at"),
             ("wired", components, wired, f"output {flop}/QN"),
             ("cut", components, cut, f"input {gate}/A is open"),
             ("clocked", components, moved_pin((flop, "CLK"), net_of[(register_flop, "CLK")]), f"clock of {flop}"),
             ("loaded", components, loaded, "more than"),
             ("crossed", components, moved_pin((gate, "A"), other_tie), "outside its cluster")]
    for label, case_components, case_nets, expected in cases:
        problems = check(spares, case_components, case_nets)
        if not any(expected in problem for problem in problems):
            raise Fault(f"self-test: the {label} spare was not found ({problems[:2]})")
        print(f"self-test {label}: {next(problem for problem in problems if expected in problem)}")


def main():
    parser = argparse.ArgumentParser(description="spare cells of a layout against the spare list")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    args = parser.parse_args()
    try:
        spares = read_spares(args.spares)
        components, nets = read_def(Path(args.def_file).read_text())
        self_test(spares, components, nets)
        problems = check(spares, components, nets)
    except (Fault, OSError, StopIteration) as fault:
        print(f"SPARE CHECK FAIL: {fault}")
        return 1
    counts = {}
    for spare in spares.values():
        counts[spare["function"]] = counts.get(spare["function"], 0) + 1
    print(f"spares listed: {len(spares)} ({', '.join(f'{count} {function}' for function, count in sorted(counts.items()))})")
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        print(f"SPARE CHECK FAIL: {len(problems)} findings")
        return 1
    print("SPARE CHECK PASS: every spare unmoved, unchanged, tied in its cluster and unloaded")
    return 0


if __name__ == "__main__":
    sys.exit(main())

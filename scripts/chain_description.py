#!/usr/bin/env python3
# ==============================================================================
# chain_description.py    scan chain hand-off file, checked on the netlist
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

CHAINS = 16
GROUPS = 4
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_CELL = re.compile(r"^SDFH")
LOCKUP_CELL = re.compile(r"^DLL")
CLOCK_GATE = re.compile(r"^ICG")
TIE_LOW = re.compile(r"^TIELO")
SPARE = re.compile(r"^spare_c\d+_")
GROUP_GATE = re.compile(r"g_group\[(\d+)\]\.u_(core|reg)_gate\.")


class Fault(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, constant, word, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif constant is not None:
            yield ("constant", constant)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("mark", ";"):
            yield statement
            statement = []
        else:
            statement.append(token)


def net_of(expression):
    # A net is a name, a bit of a bus, or a constant; anything else is refused.
    if len(expression) == 1 and expression[0][0] in ("name", "constant"):
        return expression[0][1]
    if (len(expression) == 4 and expression[0][0] == "name" and expression[1] == ("mark", "[")
            and expression[2][0] == "number" and expression[3] == ("mark", "]")):
        return f"{expression[0][1]}[{expression[2][1]}]"
    if not expression:
        return None
    raise Fault(f"connection not understood: {' '.join(value for _, value in expression)}")


# A bus pin may be wired by a concatenation, most significant bit first.
def split_concatenation(expression):
    parts, part = [], []
    for token in expression:
        if token == ("mark", ","):
            parts.append(part)
            part = []
        else:
            part.append(token)
    parts.append(part)
    return parts


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.driver = {}
        self.ports = {}
        aliases = {}
        module = None
        for statement in statements(path.read_text()):
            if not statement:
                continue
            head = statement[0][1]
            if head == "module":
                module = statement[1][1]
                statement = statement[statement.index(("mark", ")")) + 1:] if ("mark", ")") in statement else []
                if not statement:
                    continue
                head = statement[0][1]
            if head in ("input", "output", "inout", "wire"):
                self.declare(head, statement[1:])
            elif head == "assign":
                equal = statement.index(("mark", "="))
                aliases[net_of(statement[1:equal])] = net_of(statement[equal + 1:])
            elif head == "endmodule":
                module = None
            elif module is not None:
                self.instance(statement)
        if aliases:
            raise Fault(f"netlist has {len(aliases)} assign statements, which this reader does not follow")
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def declare(self, kind, words):
        width = None
        if words and words[0] == ("mark", "["):
            close = words.index(("mark", "]"))
            bounds = [int(value) for kind_, value in words[1:close] if kind_ == "number"]
            width = (min(bounds), max(bounds))
            words = words[close + 1:]
        if kind == "wire":
            return
        for token in words:
            if token[0] != "name":
                continue
            if width is None:
                self.ports[token[1]] = kind
            else:
                for bit in range(width[0], width[1] + 1):
                    self.ports[f"{token[1]}[{bit}]"] = kind

    def instance(self, statement):
        if len(statement) < 3 or statement[0][0] != "name" or statement[1][0] != "name":
            raise Fault(f"statement not understood near {statement[:3]}")
        master, name = statement[0][1], statement[1][1]
        body = statement[2:]
        if body[0] != ("mark", "(") or body[-1] != ("mark", ")"):
            raise Fault(f"instance {name}: connections not understood")
        pins = {}
        position = 1
        while position < len(body) - 1:
            if body[position] == ("mark", ","):
                position += 1
                continue
            if body[position] != ("mark", ".") or body[position + 2] != ("mark", "("):
                raise Fault(f"instance {name}: connections must be by name")
            pin = body[position + 1][1]
            depth, end = 1, position + 3
            while depth:
                if body[end] == ("mark", "("):
                    depth += 1
                elif body[end] == ("mark", ")"):
                    depth -= 1
                end += 1
            expression = body[position + 3:end - 1]
            if expression and expression[0] == ("mark", "{") and expression[-1] == ("mark", "}"):
                parts = split_concatenation(expression[1:-1])
                for bit, part in enumerate(reversed(parts)):
                    pins[f"{pin}[{bit}]"] = net_of(part)
            else:
                pins[pin] = net_of(expression)
            position = end
        if name in self.cells:
            raise Fault(f"instance {name} appears twice")
        self.cells[name] = (master, pins)

    @staticmethod
    def is_output(master, pin):
        if PASS_THROUGH.match(master):
            return pin == "Y"
        if SCAN_CELL.match(master):
            return pin == "QN"
        if LOCKUP_CELL.match(master):
            return pin == "Q"
        if CLOCK_GATE.match(master):
            return pin == "GCLK"
        return pin in ("Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L")

    def master(self, name):
        if name not in self.cells:
            raise Fault(f"{name} is not in the netlist")
        return self.cells[name][0]

    def net(self, name, pin):
        net = self.cells[name][1].get(pin)
        if net is None:
            raise Fault(f"{name}/{pin} is not connected")
        return net

    # Scan inputs and scan_out ports fed by a net through buffers and
    # inverters, each with the number of inversions on the way.
    def scan_loads(self, net):
        found, queue, seen = [], [(net, 0)], set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output" and net.startswith("scan_out["):
                found.append((net, "port", inversions))
            for name, pin in self.loads.get(net, []):
                master = self.cells[name][0]
                if PASS_THROUGH.match(master) and pin == "A":
                    output = self.cells[name][1].get("Y")
                    if output is not None:
                        queue.append((output, inversions + bool(INVERTING.match(master))))
                elif SCAN_CELL.match(master) and pin == "SI":
                    found.append((name, "SI", inversions))
                elif LOCKUP_CELL.match(master) and pin == "D":
                    found.append((name, "D", inversions))
        return sorted(found)

    # Group and tree of the gate that clocks a cell, back through the clock
    # buffers and any functional clock gate.
    def clock_group(self, name):
        net = self.net(name, "CLK")
        for _ in range(64):
            if net not in self.driver:
                return None
            driver, _pin = self.driver[net]
            master = self.cells[driver][0]
            match = GROUP_GATE.search(driver)
            if CLOCK_GATE.match(master) and match:
                return int(match.group(1)), match.group(2)
            if PASS_THROUGH.match(master):
                net = self.net(driver, "A")
            elif CLOCK_GATE.match(master):
                net = self.net(driver, "CLK")
            else:
                return None
        return None


# ------------------------------------------------------------------------------
# Chain file of the stitch
# ------------------------------------------------------------------------------

def read_chains(path):
    chains, chain = [], None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain" and len(fields) == 8 and fields[2::2] == ["group", "length", "lockups"]:
            chain = dict(index=int(fields[1]), group=int(fields[3]), length=int(fields[5]),
                         lockups=int(fields[7]), elements=[])
            chains.append(chain)
        elif chain is not None and len(fields) == 3 and fields[0] == "-" and fields[1] == "lockup":
            chain["elements"].append(("lockup", None, fields[2]))
        elif chain is not None and len(fields) == 3 and fields[0].isdigit() and fields[1] in ("core", "reg"):
            chain["elements"].append(("cell", int(fields[0]), fields[2], fields[1]))
        else:
            raise Fault(f"{path}:{number}: line not understood: {line}")
    return chains


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_chain(netlist, chain):
    index = chain["index"]
    cells = [element for element in chain["elements"] if element[0] == "cell"]
    lockups = [element for element in chain["elements"] if element[0] == "lockup"]
    if [element[1] for element in cells] != list(range(len(cells))):
        raise Fault(f"chain {index}: positions do not run from 0 to {len(cells) - 1}")
    if len(cells) != chain["length"] or len(lockups) != chain["lockups"]:
        raise Fault(f"chain {index}: {len(cells)} cells and {len(lockups)} lockups, "
                    f"the header says {chain['length']} and {chain['lockups']}")
    if chain["group"] != index % GROUPS:
        raise Fault(f"chain {index}: group {chain['group']}, expected {index % GROUPS}")

    # Each link runs from a source net to exactly one scan input, with an even
    # number of inversions, so that the chain file's polarity holds.
    source, source_name = f"scan_in[{index}]", f"scan_in[{index}]"
    links = 0
    for element in chain["elements"]:
        kind, name = element[0], element[2]
        master = netlist.master(name)
        if kind == "cell" and not SCAN_CELL.match(master):
            raise Fault(f"chain {index}: {name} is a {master}, not a scan cell")
        if kind == "lockup" and not LOCKUP_CELL.match(master):
            raise Fault(f"chain {index}: {name} is a {master}, not a lockup latch")
        expected = (name, "SI" if kind == "cell" else "D")
        reached = netlist.scan_loads(source)
        targets = [(target, pin) for target, pin, _ in reached]
        if targets != [expected]:
            shown = ", ".join(f"{target}/{pin}" for target, pin in targets) or "nothing"
            raise Fault(f"chain {index}: {source_name} reaches {shown}, expected {name}/{expected[1]}")
        if reached[0][2] % 2:
            raise Fault(f"chain {index}: {reached[0][2]} inversions from {source_name} to {name}")
        source = netlist.net(name, "QN" if kind == "cell" else "Q")
        source_name = name
        links += 1

    port = f"scan_out[{index}]"
    reached = netlist.scan_loads(source)
    if [(target, pin) for target, pin, _ in reached] != [(port, "port")]:
        shown = ", ".join(f"{target}/{pin}" for target, pin, _ in reached) or "nothing"
        raise Fault(f"chain {index}: last cell {source_name} reaches {shown}, expected {port}")
    if reached[0][2] % 2:
        raise Fault(f"chain {index}: {reached[0][2]} inversions from {source_name} to {port}")

    # Each cell shifts on its chain's group gate, on the tree that the file gives.
    for element in cells:
        _, position, name, tree = element
        found = netlist.clock_group(name)
        if found != (chain["group"], tree):
            raise Fault(f"chain {index}: {name} is clocked by group gate {found}, "
                        f"expected group {chain['group']} on the {tree} tree")
    return links + 1


def check_all(netlist, chains):
    if len(chains) != CHAINS or sorted(chain["index"] for chain in chains) != list(range(CHAINS)):
        raise Fault(f"{len(chains)} chains, expected chains 0 to {CHAINS - 1}")
    listed = [element[2] for chain in chains for element in chain["elements"]]
    if len(listed) != len(set(listed)):
        raise Fault("a cell is listed twice")
    scan_cells = {name for name, (master, _) in netlist.cells.items() if SCAN_CELL.match(master)}
    missing = scan_cells - set(listed) - set(spare_cells(netlist))
    if missing:
        raise Fault(f"{len(missing)} scan cells of the netlist are in no chain, such as {sorted(missing)[0]}")
    return sum(check_chain(netlist, chain) for chain in chains)


# Spare scan cells stand on no chain. Each must have its scan enable tied
# low, so that it never breaks a shift.
def spare_cells(netlist):
    spares = []
    for name, (master, pins) in sorted(netlist.cells.items()):
        if not (SPARE.match(name) and SCAN_CELL.match(master)):
            continue
        enable = netlist.net(name, "SE")
        driver = netlist.driver.get(enable)
        if driver is None or not TIE_LOW.match(netlist.cells[driver[0]][0]):
            raise Fault(f"spare scan cell {name} has its scan enable on {enable}, not on a low tie")
        spares.append(name)
    return spares


# A copy of the netlist with the scan inputs of two cells of one chain
# exchanged must fail, or the check proves nothing.
def self_check(netlist, chains):
    cells = [element[2] for element in chains[0]["elements"] if element[0] == "cell"]
    first, second = cells[1], cells[2]
    first_pins, second_pins = netlist.cells[first][1], netlist.cells[second][1]
    saved = dict(netlist.loads)
    first_net, second_net = first_pins["SI"], second_pins["SI"]
    netlist.loads = {net: list(loads) for net, loads in netlist.loads.items()}
    netlist.loads[first_net] = [load if load != (first, "SI") else (second, "SI") for load in netlist.loads[first_net]]
    netlist.loads[second_net] = [load if load != (second, "SI") else (first, "SI") for load in netlist.loads[second_net]]
    try:
        check_chain(netlist, chains[0])
    except Fault as fault:
        return f"SI of {first} and {second} exchanged: {fault}"
    finally:
        netlist.loads = saved
    raise Fault(f"the check passes a netlist with the SI pins of {first} and {second} exchanged")


# ------------------------------------------------------------------------------
# Hand-off file
# ------------------------------------------------------------------------------

def write(path, netlist, chains, netlist_name):
    lines = [
        f"# dmttx scan chains of the hand-off netlist {netlist_name}, written by chain_description.py",
        "# and checked on that netlist: every link, its polarity, and each cell's group gate.",
        "#",
        "# chain C scan_in PORT scan_out PORT group G length L lockups K",
        "# P TREE INSTANCE CELL     scan cell P from scan_in, shifting in at SI and out at QN",
        "# - lockup INSTANCE CELL   lockup latch between the cells before and after it, D to Q",
        "# spare INSTANCE CELL      spare scan cell on no chain, its scan enable tied low",
        "# used INSTANCE CELL       spare scan cell that a metal-only change put to use, on no chain",
    ]
    for chain in sorted(chains, key=lambda chain: chain["index"]):
        index = chain["index"]
        lines.append(f"chain {index} scan_in scan_in[{index}] scan_out scan_out[{index}] group {chain['group']} "
                     f"length {chain['length']} lockups {chain['lockups']}")
        for element in chain["elements"]:
            if element[0] == "cell":
                lines.append(f"{element[1]} {element[3]} {element[2]} {netlist.master(element[2])}")
            else:
                lines.append(f"- lockup {element[2]} {netlist.master(element[2])}")
    for name in spare_cells(netlist):
        output = netlist.cells[name][1].get("QN")
        kind = "used" if output is not None and netlist.loads.get(output) else "spare"
        lines.append(f"{kind} {name} {netlist.master(name)}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain hand-off file and check it on the netlist.")
    parser.add_argument("--chains", type=Path, required=True, help="chain file of the stitch")
    parser.add_argument("--netlist", type=Path, required=True, help="hand-off netlist")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    args.out.unlink(missing_ok=True)
    try:
        for path in (args.chains, args.netlist):
            if not path.is_file():
                raise Fault(f"missing input {path}")
        chains = read_chains(args.chains)
        netlist = Netlist(args.netlist)
        links = check_all(netlist, chains)
        caught = self_check(netlist, chains)
    except Fault as fault:
        print(f"CHAIN CHECK FAIL: {fault}")
        return 1
    lengths = [chain["length"] for chain in chains]
    print(f"chains {len(chains)}, lengths {min(lengths)} to {max(lengths)}, "
          f"lockups {sum(chain['lockups'] for chain in chains)}, links checked {links}")
    print(f"self-check: {caught}")
    write(args.out, netlist, chains, args.netlist.name)
    print(f"CHAIN CHECK PASS: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

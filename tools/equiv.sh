#!/usr/bin/env bash
# ==============================================================================
# equiv.sh    eqcheck of the placed dmttx netlist against the RTL
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

action=${1:-}
stop() {
    echo "EQUIVALENCE FAIL: $*"
    exit 1
}

case $action in
    prove|selftest) ;;
    *) stop "usage: tools/equiv.sh prove|selftest" ;;
esac

for name in EQUIV_DIR EQUIV_TOP EQUIV_POINTS EQUIV_RTL EQUIV_SYNTH EQUIV_STAGES EQUIV_PLACED EQUIV_LIBRARIES; do
    [ -n "${!name:-}" ] || stop "$name is not set"
done
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET:-1200}

for tool in gatesyn eqcheck python3; do
    command -v $tool >/dev/null || stop "$tool is not on PATH"
done
for file in $EQUIV_SYNTH $EQUIV_PLACED $EQUIV_LIBRARIES $EQUIV_STAGES/hints.lec $EQUIV_RTL; do
    [ -s "$file" ] || stop "missing $file"
done

# ------------------------------------------------------------------------------
# Work folder
# ------------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the real folder with every input one level below.
mkdir -p "$EQUIV_DIR/$action" || stop "cannot make $EQUIV_DIR/$action"
work=$(realpath "$EQUIV_DIR/$action")
rm -rf "$work"/inputs "$work"/*.yaml "$work"/*.json "$work"/*.log
mkdir -p "$work/inputs"
mapfile -t libraries < "$EQUIV_LIBRARIES"
[ ${#libraries[@]} -gt 0 ] || stop "no libraries in $EQUIV_LIBRARIES"

# ------------------------------------------------------------------------------
# Netlist copies
# ------------------------------------------------------------------------------

# Both copies lose scan_out, which the RTL ties to zero. In the placed copy
# the scan lockup latches become buffers, and clock pins that the stitch moved
# to another group gate go back to their synthesis gate. eqcheck cannot prove
# either change (a latch without partner, and gates whose latches power up
# apart), so the script refuses a lockup that reaches more than SI pins and a
# move between trees or clock roots. The group enables are ~scan_en or a
# phase decode, so the gates of one tree give one clock while scan_en is 0.
python3 - "$EQUIV_TOP" "$EQUIV_SYNTH" "$EQUIV_PLACED" "$work/inputs" "$action" <<'EOF' || stop "netlist copies not written"
import os, re, sys

top, synth_path, placed_path, out_dir, action = sys.argv[1:6]
instance_pattern = re.compile(r'^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
pin_pattern = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
keywords = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule'}
outputs = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}
clock_pins = {'CLK', 'rclk', 'wclk'}
group_gate = re.compile(r'u_clock_ctrl\.g_group\[(\d+)\]\.u_(core|reg)_gate\.u_cell$')

def plain(name):
    return name.lstrip('\\').strip()

# An escaped name ends at white space, so one is kept before a bracket.
def spell(net):
    return net + ' ' if net.startswith('\\') else net

class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.readers = {}
        for match in instance_pattern.finditer(self.text):
            cell, name, body = match.groups()
            if cell in keywords:
                continue
            pins = dict(pin_pattern.findall(body))
            self.cells[plain(name)] = (cell, pins, match.span())
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (plain(name), pin)
                else:
                    self.readers.setdefault(net, []).append((plain(name), pin))
        self.edits = []
        self.removed = []

    def gate(self, net):
        for _ in range(64):
            if net not in self.driver:
                return None
            name, pin = self.driver[net]
            cell = self.cells[name][0]
            if cell.startswith(('BUF', 'HB')):
                net = self.cells[name][1]['A']
            elif cell.startswith('ICG'):
                return name
            else:
                return None
        return None

    def root(self, gate):
        net = self.cells[gate][1]['CLK']
        while net in self.driver and self.cells[self.driver[net][0]][0].startswith(('BUF', 'HB')):
            net = self.cells[self.driver[net][0]][1]['A']
        return net

    def connect(self, name, pin, net):
        self.edits.append((name, pin, net))

    def replace(self, name, text):
        self.edits.append((name, None, text))

    def remove_output(self, port):
        self.removed.append(port)

    def drop_port(self, text, port):
        header = re.search(r'module\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
        ports = [word.strip() for word in header.group(1).split(',')]
        if port not in ports:
            sys.exit(f'{port} is not a port of {top}')
        ports.remove(port)
        text = text[:header.start(1)] + ', '.join(ports) + text[header.end(1):]
        declared = re.compile(r'\boutput\s+(\[[^\]]*\]\s*)?' + re.escape(port) + r'\s*;')
        if re.search(r'\bwire\s+(\[[^\]]*\]\s*)?' + re.escape(port) + r'\s*;', text):
            text, count = declared.subn('', text, count=1)
        else:
            text, count = declared.subn(lambda m: 'wire ' + (m.group(1) or '') + port + ';', text, count=1)
        if count != 1:
            sys.exit(f'no output declaration of {port}')
        return text

    def write(self, path):
        bodies = {}
        for name, pin, value in self.edits:
            span = self.cells[name][2]
            body = bodies.get(span, self.text[span[0]:span[1]])
            if pin is None:
                body = value
            else:
                body, count = re.subn(r'(\.' + pin + r'\()\s*[^()]*?\s*(\))', lambda m: m.group(1) + spell(value) + m.group(2), body, count=1)
                if count != 1:
                    sys.exit(f'pin {pin} of {name} not found')
            bodies[span] = body
        text = self.text
        for (start, end), body in sorted(bodies.items(), reverse=True):
            text = text[:start] + body + text[end:]
        for port in self.removed:
            text = self.drop_port(text, port)
        open(path, 'w').write(text)

synth = Netlist(synth_path)
placed = Netlist(placed_path)

# Ports
for netlist in (synth, placed):
    netlist.remove_output('scan_out')

# Lockup latches
lockups = 0
for name, (cell, pins, span) in placed.cells.items():
    if not re.match(r'scan_lockup_\d+$', name):
        continue
    if not cell.startswith(('DLL', 'DHL')):
        sys.exit(f'{name} is a {cell}, not a latch')
    nets = [pins['Q']]
    while nets:
        net = nets.pop()
        for reader, pin in placed.readers.get(net, []):
            reader_cell, reader_pins = placed.cells[reader][:2]
            # Repair may put buffers or inverters between a lockup and the
            # next scan input; they carry only the scan path.
            if reader_cell.startswith(('BUF', 'HB', 'INV')):
                nets.append(reader_pins['Y'])
            elif not (reader_cell.startswith('SDF') and pin == 'SI'):
                sys.exit(f'{name} reaches {reader}/{pin}, not a scan input')
    placed.replace(name, f' BUFx2_ASAP7_75t_R {name} (.A({spell(pins["D"])}),\n    .Y({spell(pins["Q"])}));')
    lockups += 1

# Spare cells
# A spare whose outputs nothing reads is taken out of the placed copy, once
# its inputs are found tied or on a clock, and so is a tie that feeds only
# such spares. A spare that an ECO has put to use stays, and where a rename
# file is given, a used spare flop takes the name of the RTL register it
# stands for.
spare_name = re.compile(r'spare_c\d+_')
ties = {name for name, (cell, pins, span) in placed.cells.items() if spare_name.match(name) and cell.startswith('TIE')}
tie_nets = {net: name for name in ties for pin, net in placed.cells[name][1].items() if pin in outputs}
unused = set()
for name, (cell, pins, span) in placed.cells.items():
    if not spare_name.match(name) or name in ties:
        continue
    if any(pin in outputs and placed.readers.get(net) for pin, net in pins.items()):
        continue
    for pin, net in pins.items():
        if pin in outputs or pin in clock_pins or net in tie_nets:
            continue
        sys.exit(f'unused spare {name} has input {pin} on {net}, neither tied nor a clock')
    unused.add(name)
kept_ties = 0
for name in ties:
    readers = [reader for pin, net in placed.cells[name][1].items() if pin in outputs for reader, _ in placed.readers.get(net, [])]
    if all(reader in unused for reader in readers):
        unused.add(name)
    else:
        kept_ties += 1
for name in unused:
    placed.replace(name, '')
renames = {}
rename_file = os.environ.get('EQUIV_RENAME', '')
if rename_file:
    for line in open(rename_file):
        fields = line.split()
        if not fields or fields[0].startswith('#'):
            continue
        spare, register = fields
        if spare not in placed.cells or spare in unused:
            sys.exit(f'rename: {spare} is not a used spare of the placed netlist')
        cell, pins, span = placed.cells[spare]
        body = placed.text[span[0]:span[1]]
        placed.replace(spare, body.replace(spare, spell(register), 1))
        renames[spare] = plain(register)

# Group gates
# A used spare flop is judged by its reference register's gate.
moved = 0
for name, (cell, pins, span) in placed.cells.items():
    reference = renames.get(name, name)
    if cell.startswith('ICG') or reference not in synth.cells:
        continue
    for pin in clock_pins & pins.keys():
        placed_gate = placed.gate(pins[pin])
        synth_gate = synth.gate(synth.cells[reference][1].get(pin, ''))
        if placed_gate is None or synth_gate is None or placed_gate == synth_gate:
            continue
        old, new = group_gate.match(synth_gate), group_gate.match(placed_gate)
        if not (old and new and old.group(2) == new.group(2) and synth_gate in placed.cells):
            sys.exit(f'{name}/{pin} moved from {synth_gate} to {placed_gate}')
        if placed.root(synth_gate) != placed.root(placed_gate):
            sys.exit(f'{synth_gate} and {placed_gate} have different clock roots')
        placed.connect(name, pin, placed.cells[synth_gate][1]['GCLK'])
        moved += 1

# Deliberate fault
if action == 'selftest':
    broken = None
    for name, (cell, pins, span) in placed.cells.items():
        if not re.match(r'(AO21|OA21)x', cell) or pins['A1'] == pins['B']:
            continue
        if any(placed.cells[reader][0].startswith('SDF') and pin == 'D' for reader, pin in placed.readers.get(pins['Y'], [])):
            broken = name
            placed.connect(name, 'A1', pins['B'])
            placed.connect(name, 'B', pins['A1'])
            break
    if broken is None:
        sys.exit('no gate to break')
    print(f'fault: inputs A1 and B of {broken} ({placed.cells[broken][0]}) swapped')

synth.write(f'{out_dir}/synth.v')
placed.write(f'{out_dir}/placed.v')
print(f'lockup latches as buffers:    {lockups}')
print(f'clock pins back on gate:      {moved}')
print(f'unused spares taken out:      {len(unused)}')
print(f'spare ties kept for use:      {kept_ties}')
print(f'used spares renamed:          {len(renames)}')
EOF

# ------------------------------------------------------------------------------
# Jobs
# ------------------------------------------------------------------------------

liberty=$(printf "'%s', " "${libraries[@]}")
common="verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${liberty%, }]
clock: ['clk_core', 'clk_reg', 'scan_clk']
constants: {scan_en: 0, scan_mode: 0}
control_rule: off
threads: $threads
budget_wall_s: $budget"

# RTL against the synthesized netlist, guided by the synthesis stages
cat > "$work/rtl.yaml" <<EOF
input_paths:
  - ['inputs/rtl.v', 'inputs/rtl.v.boxes']
  - ['inputs/synth.v', 'inputs/rtl.v.boxes']
$common
mode: replace
golden_x: free
coarse_cells: true
hints: ['inputs/stages']
report_json: 'rtl.json'
log_file: 'rtl.log'
EOF

# Synthesized against placed netlist, register by register
cat > "$work/layout.yaml" <<EOF
input_paths: ['inputs/synth.v', 'inputs/placed.v']
$common
registers: paired
report_json: 'layout.json'
log_file: 'layout.log'
EOF

run_job() {
    local job=$1
    echo "eqcheck $job"
    (cd "$work" && timeout $((budget + 300)) eqcheck --config $job.yaml > $job.out 2>&1)
    local status=$?
    grep -h "Verdict" "$work/$job.out" | sed 's/^.*\] //' | cut -c1-400
    python3 - "$work/$job.json" <<'EOF'
import json, sys
try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError):
    sys.exit(0)
counted = report.get('counted') or {}
resources = report.get('resources') or {}
print(f"  outputs {counted.get('outputs_compared')}  macro pins {counted.get('box_pins_compared')}"
      f"  registers {counted.get('stores')}  wall {resources.get('wall_s', 0):.0f} s")
EOF
    return $status
}

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# A copy with one gate broken must be found not equivalent (exit 1). Any
# other ending, a pass included, fails the self-test.
if [ "$action" = selftest ]; then
    run_job layout
    status=$?
    [ $status -eq 1 ] || stop "self-test: eqcheck ended with $status on a broken netlist, not 1"
    echo "EQUIVALENCE SELFTEST PASS: the broken netlist was found different"
    exit 0
fi

# ------------------------------------------------------------------------------
# Reference and proofs
# ------------------------------------------------------------------------------

read -r -a sources <<< "$EQUIV_RTL"
gatesyn ref --top "$EQUIV_TOP" -G POINTS="$EQUIV_POINTS" --ignore-assertions $(printf -- '--lib %s ' "${libraries[@]}") \
    --remove-port scan_out --findings "$work/inputs/findings.txt" -o "$work/inputs/rtl.v" "${sources[@]}" \
    > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; stop "reference not written"; }
if grep -q '^stop' "$work/inputs/findings.txt"; then
    stop "reference findings: $(grep '^stop' "$work/inputs/findings.txt" | head -3)"
fi

cp -r "$EQUIV_STAGES" "$work/inputs/stages" || stop "stages not copied"

start=$(date +%s)
failed=""
for job in rtl layout; do
    run_job $job || failed="$failed $job"
done
echo "equivalence $(( $(date +%s) - start )) s" > "$work/runtime.txt"

[ -z "$failed" ] || stop "no proof for:$failed (logs in $work)"
echo "EQUIVALENCE PASS: RTL = synthesized netlist = placed netlist, in $(( $(date +%s) - start )) s"

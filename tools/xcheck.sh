#!/usr/bin/env bash
# ==============================================================================
# xcheck.sh    four-state reset check of dmttx in Poppy
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

design=${XCHECK_DESIGN:-design.json}
build=build/xcheck/$(basename "$design" .json)
bench=tb/dmttx_xcheck_tb.sv
top=dmttx_xcheck_tb
time_limit=600

stop() {
    echo "XCHECK FAIL: $*"
    exit 1
}

mkdir -p "$build" || stop "cannot make $build"
command -v poppy >/dev/null || stop "poppy is not on PATH"
[ -n "${FLOW_HOME:-}" ] || stop "FLOW_HOME is not set, so the cell models cannot be found"
[ -f "$design" ] || stop "missing $design"
[ -f "$bench" ] || stop "missing $bench"

# ------------------------------------------------------------------------------
# File list and cell models
# ------------------------------------------------------------------------------

# The design's files and macro models come from the design description, the
# register file models from rtl/macros. Kit cells that the RTL instantiates
# are cut from the platform's RVT models and renamed to their Vt, because the
# platform ships RVT models only.
python3 - "$design" "$bench" "$build" <<'EOF' || stop "file list not written"
import glob, json, os, re, sys

design_file, bench, build = sys.argv[1:4]
design = json.load(open(design_file))
files = list(design.get("files") or [])
incdirs = list(design.get("inc") or [])

def paths(item):
    if isinstance(item, str):
        if item.endswith((".v", ".sv")):
            yield item
    elif isinstance(item, dict):
        for value in item.values():
            yield from paths(value)
    elif isinstance(item, list):
        for value in item:
            yield from paths(value)

for path in list(paths(design.get("macros") or [])) + sorted(glob.glob("rtl/macros/*.sv")):
    if path not in files:
        files.append(path)

missing = [path for path in files + incdirs if not os.path.exists(path)]
if not files or missing:
    sys.exit("missing files: " + " ".join(missing or ["(empty list)"]))

cells = set()
for path in files:
    cells.update(re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b", open(path).read()))

model_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
modules, primitives = {}, {}
for path in sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_*.v"))):
    text = open(path).read()
    for name, body in re.findall(r"(?ms)^module\s+(\w+)\b(.*?^endmodule)", text):
        modules.setdefault(name, "module " + name + body)
    for name, body in re.findall(r"(?ms)^primitive\s+(\w+)\b(.*?^endprimitive)", text):
        primitives.setdefault(name, "primitive " + name + body)

models = []
for cell in sorted(cells):
    base, vt = re.match(r"(\w+_ASAP7_75t_)(R|L|SL)$", cell).groups()
    if base + "R" not in modules:
        sys.exit("no model for " + cell)
    models.append(modules[base + "R"].replace(base + "R", cell, 1))

cell_file = os.path.join(build, "cells.v")
with open(cell_file, "w") as out:
    out.write("`timescale 1ns / 1ps\n")
    if models:
        out.write("\n\n".join(list(primitives.values()) + models) + "\n")

# The design's defines, such as the built size of a derivative
defines = design.get("defines") or {}
if isinstance(defines, dict):
    defines = ["%s=%s" % item for item in defines.items()]

with open(os.path.join(build, "files.f"), "w") as out:
    for define in defines:
        out.write("+define+" + define + "\n")
    for path in incdirs:
        out.write("+incdir+" + path + "\n")
    for path in [cell_file] + files + [bench]:
        out.write(path + "\n")
print("files: %d design, %d cell models, defines: %s" % (len(files), len(models), " ".join(defines) or "none"))
EOF

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

simulate() {
    local name=$1
    shift
    timeout "$time_limit" poppy sim -f "$build/files.f" --top "$top" --seed 1 \
        --threads 1 --build-threads 2 -nospecify "$@" >"$build/$name.log" 2>&1
}

# A clean run must end with the pass line and exit 0.
simulate reset
status=$?
grep -h "^XCHECK " "$build/reset.log"
if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS$" "$build/reset.log"; then
    tail -n 20 "$build/reset.log"
    stop "reset run failed (exit $status, log $build/reset.log)"
fi

# Self-test: with either reset never asserted, the run must fail on unknown
# outputs, and not for some other reason.
for domain in core reg; do
    simulate "selftest_$domain" +skip_reset=$domain
    status=$?
    if [ $status -eq 0 ] || ! grep -q "^XCHECK unknown at" "$build/selftest_$domain.log"; then
        tail -n 20 "$build/selftest_$domain.log"
        stop "self-test with the $domain reset never asserted was not caught (exit $status)"
    fi
    echo "XCHECK self-test $domain: caught, $(grep -m1 '^XCHECK unknown at' "$build/selftest_$domain.log")"
done

echo "XCHECK PASS"

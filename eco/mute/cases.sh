#!/bin/bash
# ==============================================================================
# cases.sh    mute case files from the patched model and generator
# ==============================================================================

# Usage: bash eco/mute/cases.sh SCRATCH
set -euo pipefail

scratch=${1:?usage: cases.sh SCRATCH}
root=$(cd "$(dirname "$0")/../.." && pwd)
change=$root/eco/mute

# Patched copy
mkdir -p "$scratch"
cd "$scratch"
rm -rf model tests cases2 cases4
mkdir -p model tests
cp "$root"/model/*.py model/
cp "$root/tests/gen_cases.py" tests/
patch -p1 --fuzz=0 --quiet < "$change/model.patch"
patch -p1 --fuzz=0 --quiet < "$change/generator.patch"

# Every case at both sizes
export PYTHONDONTWRITEBYTECODE=1
python3 tests/gen_cases.py --out cases2 > /dev/null
python3 tests/gen_cases.py --points 4 --out cases4 meetings4 mute4 > /dev/null

# The change's cases and the locked ones, byte for byte
status=0
for written in cases2/* cases4/*; do
    name=$(basename "$written")
    if [ ! -e "$root/tests/cases/$name" ]; then
        echo "not committed: tests/cases/$name"
        status=1
    elif ! cmp -s "$written" "$root/tests/cases/$name"; then
        echo "differs: tests/cases/$name"
        status=1
    fi
done
for committed in "$root"/tests/cases/*; do
    name=$(basename "$committed")
    if [ ! -e "cases2/$name" ] && [ ! -e "cases4/$name" ]; then
        echo "not written: tests/cases/$name"
        status=1
    fi
done

for name in mute mute4; do
    [ -e "$root/tests/cases/$name.dac" ] || { echo "missing: tests/cases/$name.dac"; status=1; }
done

if [ "$status" -ne 0 ]; then
    echo "MUTE CASES FAIL"
    exit 1
fi
echo "MUTE CASES PASS: $(ls cases2 cases4 | grep -c '\.dac$') cases written and compared"
